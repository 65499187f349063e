`timescale 1ns/1ps
// Scan shift through the four chains of the falun_mxu netlist and the tiles' chains behind tile_scan_in.
module scan_shift_top_tb;

  // Both clocks run at the 100 MHz shift rate, in phase.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [11:0] scan_in;
  logic [67:0] scan_out;

  falun_mxu dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .pclk                (clk),
    .presetn             (1'b1),
    .fill_valid          (1'b0),
    .fill_ready          (),
    .fill_data           (128'b0),
    .fill_dest           (8'b0),
    .fill_kind           (2'b0),
    .fill_addr           (10'b0),
    .fill_last           (1'b0),
    .drain_valid         (),
    .drain_ready         (1'b0),
    .drain_data          (),
    .drain_tile          (),
    .drain_row           (),
    .drain_last          (),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'b0),
    .apb_pwdata          (32'b0),
    .apb_prdata          (),
    .apb_pready          (),
    .apb_pslverr         (),
    .fault_correctable   (),
    .fault_uncorrectable (),
    .fault_tile          (),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .tile_scan_in        (scan_in[11:4]),
    .tile_scan_out       (scan_out[67:4])
  );

  scan_shift_check #(.INPUTS(12), .OUTPUTS(68)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
