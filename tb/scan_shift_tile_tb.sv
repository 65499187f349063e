`timescale 1ns/1ps
// Scan shift through the eight chains of the mxu_tile netlist.
module scan_shift_tile_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mxu_tile dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fill_valid        (1'b0),
    .fill_kind         (2'b0),
    .fill_addr         (10'b0),
    .fill_data         (128'b0),
    .fill_credit       (),
    .drain_valid       (),
    .drain_data        (),
    .drain_row         (),
    .drain_last        (),
    .drain_credit      (1'b0),
    .cfg_replay_limit  (4'b0),
    .cfg_inject_valid  (1'b0),
    .cfg_inject_mode   (2'b0),
    .cfg_inject_target (2'b0),
    .cfg_inject_col    (3'b0),
    .cfg_inject_row    (3'b0),
    .cfg_inject_bit    (5'b0),
    .cfg_clear         (1'b0),
    .stat_busy         (),
    .stat_commit       (),
    .stat_latency      (),
    .err_correctable   (),
    .err_uncorrectable ()
  );

  scan_shift_check #(.INPUTS(8), .OUTPUTS(8)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
