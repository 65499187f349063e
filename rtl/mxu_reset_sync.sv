// Two-stage synchroniser for an active-low reset, bypassed in test mode.
module mxu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic synced_n;

  mxu_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Scan needs the pin to reach every register directly
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
