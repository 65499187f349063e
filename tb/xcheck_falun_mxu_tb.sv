`timescale 1ns/1ps
// Four-state reset check of falun_mxu: no control output is X or Z once reset has acted.
module xcheck_falun_mxu_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int TILES = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // DUT
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic [7:0]   fill_dest = '0;
  logic [1:0]   fill_kind = '0;
  logic [9:0]   fill_addr = '0;
  logic         fill_last = 1'b0;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic [127:0] drain_data;
  logic [2:0]   drain_tile;
  logic [6:0]   drain_row;
  logic         drain_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fault_correctable;
  logic         fault_uncorrectable;
  logic [7:0]   fault_tile;
  logic [7:0]   fault_replay;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [7:0]   tile_scan_in = '0;
  logic [63:0]  tile_scan_out;

  falun_mxu dut (.*);

  // CONTROL OUTPUTS
  wire [TILES-1:0] tile_fill_credit = {dut.u_tile7.fill_credit, dut.u_tile6.fill_credit,
    dut.u_tile5.fill_credit, dut.u_tile4.fill_credit, dut.u_tile3.fill_credit,
    dut.u_tile2.fill_credit, dut.u_tile1.fill_credit, dut.u_tile0.fill_credit};
  wire [TILES-1:0] tile_drain_valid = {dut.u_tile7.drain_valid, dut.u_tile6.drain_valid,
    dut.u_tile5.drain_valid, dut.u_tile4.drain_valid, dut.u_tile3.drain_valid,
    dut.u_tile2.drain_valid, dut.u_tile1.drain_valid, dut.u_tile0.drain_valid};
  wire [TILES-1:0] tile_drain_last = {dut.u_tile7.drain_last, dut.u_tile6.drain_last,
    dut.u_tile5.drain_last, dut.u_tile4.drain_last, dut.u_tile3.drain_last,
    dut.u_tile2.drain_last, dut.u_tile1.drain_last, dut.u_tile0.drain_last};
  wire [TILES-1:0] tile_busy = {dut.u_tile7.stat_busy, dut.u_tile6.stat_busy,
    dut.u_tile5.stat_busy, dut.u_tile4.stat_busy, dut.u_tile3.stat_busy,
    dut.u_tile2.stat_busy, dut.u_tile1.stat_busy, dut.u_tile0.stat_busy};
  wire [TILES-1:0] tile_commit = {dut.u_tile7.stat_commit, dut.u_tile6.stat_commit,
    dut.u_tile5.stat_commit, dut.u_tile4.stat_commit, dut.u_tile3.stat_commit,
    dut.u_tile2.stat_commit, dut.u_tile1.stat_commit, dut.u_tile0.stat_commit};
  wire [TILES-1:0] tile_correctable = {dut.u_tile7.err_correctable, dut.u_tile6.err_correctable,
    dut.u_tile5.err_correctable, dut.u_tile4.err_correctable, dut.u_tile3.err_correctable,
    dut.u_tile2.err_correctable, dut.u_tile1.err_correctable, dut.u_tile0.err_correctable};
  wire [TILES-1:0] tile_uncorrectable = {dut.u_tile7.err_uncorrectable, dut.u_tile6.err_uncorrectable,
    dut.u_tile5.err_uncorrectable, dut.u_tile4.err_uncorrectable, dut.u_tile3.err_uncorrectable,
    dut.u_tile2.err_uncorrectable, dut.u_tile1.err_uncorrectable, dut.u_tile0.err_uncorrectable};

  // MONITOR
  // Checking starts once both resets have been low for longer than their synchronisers and
  // the reset registers of the spine and tiles need, and never stops.
  bit checking = 1'b0;
  int unsigned samples = 0;
  int unsigned errors = 0;

  task automatic expect_known(input string name, input logic [TILES-1:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("%0.3f ns: %s[%0d] is %b", $realtime, name, bit_index, value[bit_index]);
      end
    end
    if (errors >= 200) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("fill_ready", fill_ready, 1);
      expect_known("drain_valid", drain_valid, 1);
      if (drain_valid === 1'b1)
        expect_known("drain_last", drain_last, 1);
      expect_known("fault_correctable", fault_correctable, 1);
      expect_known("fault_uncorrectable", fault_uncorrectable, 1);
      expect_known("fault_tile", fault_tile, 8);
      expect_known("fault_replay", fault_replay, 8);
      expect_known("tile fill_credit", tile_fill_credit, TILES);
      expect_known("tile drain_valid", tile_drain_valid, TILES);
      // drain_last is a field of the beat and is judged only while drain_valid is 1
      expect_known("tile drain_last", tile_drain_last | ~tile_drain_valid, TILES);
      expect_known("tile stat_busy", tile_busy, TILES);
      expect_known("tile stat_commit", tile_commit, TILES);
      expect_known("tile err_correctable", tile_correctable, TILES);
      expect_known("tile err_uncorrectable", tile_uncorrectable, TILES);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int unsigned waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    if (waits >= 200) begin
      errors++;
      $display("%0.3f ns: APB access to 0x%03h never ended", $realtime, address);
    end
  endtask

  task automatic wait_idle();
    int unsigned cycles = 0;
    while (tile_busy !== '0 && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (tile_busy !== '0) begin
      errors++;
      $display("%0.3f ns: tiles still busy (%b)", $realtime, tile_busy);
    end
  endtask

  // SEQUENCE
  // +skip_reset=NAME leaves that reset high from the start, to see the check fail.
  string skipped = "";
  logic [31:0] read_data;
  logic error;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped == "rst_n") rst_n = 1'b1;
    if (skipped == "presetn") presetn = 1'b1;

    #(100);
    checking = 1'b1;
    #(20);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) @(posedge clk);

    apb_access(1'b0, 12'h000, '0, read_data, error);
    if (read_data !== 32'h4D58_0100 || error !== 1'b0) begin
      errors++;
      $display("%0.3f ns: ID reads %h, pslverr %b", $realtime, read_data, error);
    end
    apb_access(1'b1, 12'h004, 32'h5, read_data, error);
    apb_access(1'b0, 12'h010, '0, read_data, error);
    apb_access(1'b1, 12'h018, '0, read_data, error);
    apb_access(1'b0, 12'h01C, '0, read_data, error);
    apb_access(1'b0, 12'h100, '0, read_data, error);
    if (error !== 1'b1) begin
      errors++;
      $display("%0.3f ns: unmapped address gave pslverr %b", $realtime, error);
    end

    // second reset of the clk domain with the tiles idle
    wait_idle();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) @(posedge clk);
    apb_access(1'b0, 12'h010, '0, read_data, error);

    // second reset of the pclk domain
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    repeat (20) @(posedge pclk);
    apb_access(1'b0, 12'h004, '0, read_data, error);
    if (read_data !== 32'h3) begin
      errors++;
      $display("%0.3f ns: CONFIG reads %h after presetn, not its reset value 3", $realtime, read_data);
    end
    repeat (100) @(posedge clk);

    $display("checked %0d samples, %0d errors", samples, errors);
    if (samples == 0 || errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(20000);
    $display("XCHECK FAIL: time-out");
    $fatal(1);
  end

endmodule
