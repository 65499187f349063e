// Two-entry row buffer for one tile, returning a drain credit per row taken.
module mxu_drain_buffer #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             credit
);

  // The tile sends only against a credit, so a write never finds the buffer
  // full. The head is the output register and the tail moves up on a pop.
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             pop;

  assign pop = out_valid & out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tail_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      out_valid <= tail_valid | in_valid | (out_valid & ~pop);
      tail_valid <= (out_valid & ~pop & (tail_valid | in_valid)) | (tail_valid & in_valid);
      credit <= pop;
    end
  end

  // DATA
  // Each row register has its own clock gate, because enable muxes on 272
  // bits would cost more cells than the rest of the buffer.
  logic head_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = (~out_valid | pop) & (tail_valid | in_valid);

  mxu_icg u_head_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  mxu_icg u_tail_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= tail_valid ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

endmodule
