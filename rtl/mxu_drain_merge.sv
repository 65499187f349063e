// Round-robin choice between two row streams, without a register on the row.
module mxu_drain_merge #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             a_valid,
  output logic             a_ready,
  input  logic [WIDTH-1:0] a_data,

  input  logic             b_valid,
  output logic             b_ready,
  input  logic [WIDTH-1:0] b_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH:0]   out_data    // source (1 for b) above the row
);

  logic prefer_b;
  logic grant_a;
  logic grant_b;

  assign grant_b = b_valid & (~a_valid | prefer_b);
  assign grant_a = a_valid & ~grant_b;
  assign a_ready = out_ready & grant_a;
  assign b_ready = out_ready & grant_b;
  assign out_valid = a_valid | b_valid;
  assign out_data = grant_b ? {1'b1, b_data} : {1'b0, a_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
    end else if (a_ready) begin
      prefer_b <= 1'b1;
    end else if (b_ready) begin
      prefer_b <= 1'b0;
    end
  end

endmodule
