// Clock gate on the ASAP7 integrated clock gating cell.
module mxu_icg (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Open while reset is asserted so that synchronous resets behind the gate
  // are seen.
  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
