// Round-robin merge of two row streams into one output register.
module mxu_drain_node #(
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

  logic           accept;
  logic           merged_valid;
  logic [WIDTH:0] merged_data;

  assign accept = out_ready | ~out_valid;

  mxu_drain_merge #(
    .WIDTH (WIDTH)
  ) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (a_valid),
    .a_ready   (a_ready),
    .a_data    (a_data),
    .b_valid   (b_valid),
    .b_ready   (b_ready),
    .b_data    (b_data),
    .out_valid (merged_valid),
    .out_ready (accept),
    .out_data  (merged_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (accept) begin
      out_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && merged_valid) begin
      out_data <= merged_data;
    end
  end

endmodule
