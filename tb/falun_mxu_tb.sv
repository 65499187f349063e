`timescale 1ns/1ps
// Self-checking top-level testbench of the Falun-MXU cluster.
module falun_mxu_tb;

  import mxu_bench_pkg::*;

  // CONSTANTS AND TYPES
  localparam int LATENCY_SPEC = 18;
  localparam int LATENCY_LIMIT = 22;
  localparam int MAX_ERRORS = 400;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CONFIG       = 12'h004;
  localparam logic [11:0] A_INJECT       = 12'h008;
  localparam logic [11:0] A_FAULT_CLEAR  = 12'h00C;
  localparam logic [11:0] A_STATUS       = 12'h010;
  localparam logic [11:0] A_FAULT_STICKY = 12'h014;
  localparam logic [11:0] A_PERF_SNAP    = 12'h018;
  localparam logic [11:0] A_PERF_CYCLES  = 12'h01C;
  localparam logic [11:0] A_PERF_VECTORS = 12'h020;
  localparam logic [11:0] A_REPLAYS      = 12'h040;
  localparam logic [11:0] A_LATENCY      = 12'h060;
  localparam logic [11:0] A_FILL_COUNT   = 12'h080;

  localparam int MODE_OFF = 0;
  localparam int MODE_ONCE = 1;
  localparam int MODE_PERSISTENT = 2;

  localparam int TARGET_SUM = 0;
  localparam int TARGET_RESIDUE = 1;
  localparam int TARGET_WEIGHT = 2;
  localparam int TARGET_ADDER = 3;

  // case file operations, as written by model/gen_cases.py
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_FILL = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_DRAIN_READY = 4'd3;
  localparam logic [3:0] OP_WAIT_IDLE = 4'd4;
  localparam logic [3:0] OP_APB_WRITE = 4'd5;
  localparam logic [3:0] OP_APB_CHECK = 4'd6;
  localparam logic [3:0] OP_FAULTS = 4'd7;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic [7:0]   fill_dest = '0;
  logic [1:0]   fill_kind = '0;
  logic [9:0]   fill_addr = '0;
  logic         fill_last = 1'b0;
  logic         drain_valid;
  logic         drain_ready = 1'b0;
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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [7:0]   tile_scan_in = '0;
  logic [63:0]  tile_scan_out;

  falun_mxu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_data           (fill_data),
    .fill_dest           (fill_dest),
    .fill_kind           (fill_kind),
    .fill_addr           (fill_addr),
    .fill_last           (fill_last),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_tile          (drain_tile),
    .drain_row           (drain_row),
    .drain_last          (drain_last),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .fault_correctable   (fault_correctable),
    .fault_uncorrectable (fault_uncorrectable),
    .fault_tile          (fault_tile),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .tile_scan_in        (tile_scan_in),
    .tile_scan_out       (tile_scan_out)
  );

  // CLOCKS
  real clk_period_ns = 1.25;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns = 3.1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ERRORS
  int errors = 0;
  bit verbose = 1'b0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %t [%s] %s", $realtime, test_name, message);
  endfunction

  // RESET WINDOWS
  // Edges counted since each reset pin last changed, for the in-reset port checks.
  int  clk_edges_low = 0;
  int  clk_edges_high = 0;
  bit  clk_reset_seen = 1'b0;
  int  pclk_edges_low = 0;
  int  pclk_edges_high = 0;
  bit  pclk_reset_seen = 1'b0;
  longint cycles_since_reset = 0;
  bit  monitors_on = 1'b0;

  function automatic bit clk_side_quiet();
    return (!rst_n && clk_edges_low >= 3) || (rst_n && clk_reset_seen && clk_edges_high < 4);
  endfunction

  function automatic bit pclk_side_quiet();
    return (!presetn && pclk_edges_low >= 3) || (presetn && pclk_reset_seen && pclk_edges_high < 2);
  endfunction

  // BENCH MODEL
  cluster_model model = new();

  // FILL DRIVER
  longint fill_taken = 0;
  longint fill_last_taken = 0;
  longint fill_stalled_cycles = 0;
  int     fill_valid_pct = 100;
  bit     fill_on_negedge = 1'b0;
  bit     fill_dummy = 1'b0;
  bit     fill_taken_at_edge = 1'b0;
  bit     offer_is_dummy = 1'b0;
  bit     fill_abandon = 1'b0;

  task automatic fill_drive(bit taken);
    if (fill_valid && !taken && !offer_is_dummy && !fill_abandon)
      return;
    fill_abandon = 1'b0;
    offer_is_dummy = fill_dummy;
    if (fill_dummy) begin
      fill_valid <= 1'b1;
      fill_dest <= 8'h00;
      fill_kind <= KIND_RESERVED;
      fill_addr <= 10'h3FF;
      fill_data <= {4{$urandom}};
      fill_last <= 1'b0;
    end else if (model.fill_queue.size() > 0 && $urandom_range(99) < fill_valid_pct) begin
      fill_valid <= 1'b1;
      {fill_last, fill_dest, fill_kind, fill_addr, fill_data} <= model.fill_queue[0];
    end else begin
      fill_valid <= 1'b0;
      fill_data <= {4{$urandom}};
    end
  endtask

  always @(posedge clk) begin
    automatic bit taken = fill_valid && fill_ready;
    if (taken) begin
      fill_taken++;
      if (fill_last)
        fill_last_taken++;
      if (!offer_is_dummy && !fill_abandon && model.fill_queue.size() > 0)
        void'(model.fill_queue.pop_front());
    end
    if (!rst_n)
      fill_last_taken = 0;
    if (fill_valid && !fill_ready)
      fill_stalled_cycles++;
    if (verbose && fill_valid)
      $display("%t fill valid %0b ready %0b dest %h kind %0d addr %h queue %0d", $realtime, fill_valid, fill_ready,
               fill_dest, fill_kind, fill_addr, model.fill_queue.size());
    fill_taken_at_edge = taken;
    if (!fill_on_negedge)
      fill_drive(taken);
  end

  always @(negedge clk)
    if (fill_on_negedge)
      fill_drive(fill_taken_at_edge);

  // DRAIN MONITOR
  int  drain_ready_pct = 100;
  bit  drain_hold = 1'b0;
  bit  drain_was_stalled = 1'b0;
  logic [138:0] drain_held;
  int  last_pass_drained [TILES];
  int  last_row_drained [TILES];
  longint rows_drained = 0;
  longint drain_stalled_cycles = 0;

  always @(posedge clk)
    drain_ready <= !drain_hold && ($urandom_range(99) < drain_ready_pct);

  always @(posedge clk) begin
    if (monitors_on) begin
      if (drain_was_stalled && rst_n && !clk_side_quiet()) begin
        if (!drain_valid)
          fail("drain_valid dropped while drain_ready was 0");
        else if ({drain_data, drain_tile, drain_row, drain_last} != drain_held)
          fail("drain outputs changed while drain_ready was 0");
      end
      if (drain_valid && drain_ready && rst_n) begin
        automatic int t = int'(drain_tile);
        automatic int r = int'(drain_row);
        rows_drained++;
        if (model.expected[t][r].size() == 0) begin
          fail($sformatf("tile %0d row %0d drained but no drain of it is due", t, r));
        end else begin
          automatic row_t entry = model.expected[t][r].pop_front();
          model.expected_count[t]--;
          if (drain_data !== entry.data)
            fail($sformatf("tile %0d row %0d data %h, expected %h", t, r, drain_data, entry.data));
          if (drain_last !== entry.last)
            fail($sformatf("tile %0d row %0d drain_last %0b, expected %0b", t, r, drain_last, entry.last));
          if (entry.pass_id == last_pass_drained[t] && !entry.wraps && r <= last_row_drained[t])
            fail($sformatf("tile %0d row %0d drained after row %0d of the same pass", t, r,
                           last_row_drained[t]));
          last_pass_drained[t] = entry.pass_id;
          last_row_drained[t] = r;
        end
      end
      if (drain_valid && !drain_ready)
        drain_stalled_cycles++;
    end
    drain_was_stalled = drain_valid && !drain_ready && rst_n;
    drain_held = {drain_data, drain_tile, drain_row, drain_last};
  end

  // CLK-SIDE PORT CHECKS
  int     replay_pulses [TILES];
  int     uncorrectable_cycles [TILES];
  longint fault_output_cycles = 0;
  logic [7:0] fault_tile_previous = '0;
  real    last_clk_rise = 0.0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (monitors_on) begin
      if (clk_side_quiet()) begin
        if (fill_ready !== 1'b0)
          fail("fill_ready is not 0 while the clk side is in reset");
        if (drain_valid !== 1'b0)
          fail("drain_valid is not 0 while the clk side is in reset");
      end
      if (rst_n) begin
        if ($isunknown({fill_ready, drain_valid, fault_correctable, fault_uncorrectable, fault_tile}))
          fail("unknown value on a clk-side control output");
        if (drain_valid && $isunknown({drain_tile, drain_row, drain_last, drain_data}))
          fail("unknown value on the drain port while drain_valid is 1");
        if (fault_correctable && fault_tile == 8'h00)
          fail("fault_correctable without a fault_tile bit");
        if (fault_uncorrectable && fault_tile == 8'h00)
          fail("fault_uncorrectable without a fault_tile bit");
        if (!fault_uncorrectable && fault_tile != 8'h00 && !fault_correctable)
          fail("fault_tile set with neither fault output");
        if (!fault_uncorrectable && (fault_tile & fault_tile_previous) != 8'h00)
          fail("fault_tile held for two cycles without an uncorrectable fault");
        for (int t = 0; t < TILES; t++) begin
          if (fault_tile[t] && !fault_tile_previous[t] && fault_correctable)
            replay_pulses[t]++;
          if (fault_tile[t] && fault_uncorrectable)
            uncorrectable_cycles[t]++;
        end
        if (fault_correctable || fault_uncorrectable)
          fault_output_cycles++;
      end
    end
    fault_tile_previous = rst_n ? fault_tile : 8'h00;

    // edge counters, after the checks so that these see the values before this edge
    if (!rst_n) begin
      clk_edges_low++;
      clk_edges_high = 0;
      clk_reset_seen = 1'b1;
      cycles_since_reset = 0;
    end else begin
      clk_edges_high++;
      clk_edges_low = 0;
      cycles_since_reset++;
    end
  end

  // Register outputs change only at a clk edge, so fill_ready cannot follow fill_valid.
  always @(fill_ready or drain_valid or fault_tile or fault_correctable or fault_uncorrectable)
    if (monitors_on && rst_n && $realtime != last_clk_rise)
      fail("clk-side output changed away from a clk edge");

  // APB MONITOR
  always @(posedge pclk) begin
    if (monitors_on) begin
      if (pclk_side_quiet() && apb_psel && apb_pready)
        fail("apb_pready is 1 while the pclk side is in reset");
      if (presetn && !pclk_side_quiet()) begin
        if ($isunknown({apb_pready, apb_pslverr}))
          fail("unknown value on apb_pready or apb_pslverr");
        if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== 32'h0)
          fail($sformatf("apb_prdata %h outside the cycle that ends a read (psel %0b penable %0b pready %0b pwrite %0b)",
                         apb_prdata, apb_psel, apb_penable, apb_pready, apb_pwrite));
      end
    end
    if (!presetn) begin
      pclk_edges_low++;
      pclk_edges_high = 0;
      pclk_reset_seen = 1'b1;
    end else begin
      pclk_edges_high++;
      pclk_edges_low = 0;
    end
  end

  // APB MASTER
  bit apb_busy = 1'b0;
  bit apb_aborted = 1'b0;
  int apb_wait_states = 0;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waits = 0;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    apb_aborted = 1'b0;

    // Inputs change on the falling edge, away from the edge that samples them.
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready && presetn && !pclk_side_quiet())
        break;
      waits++;
      if (!presetn && pclk_edges_low >= 4) begin
        apb_aborted = 1'b1;
        break;
      end
      if (waits > 2000) begin
        fail($sformatf("APB access to %h never ended", addr));
        break;
      end
    end
    rdata = apb_aborted ? 32'h0 : apb_prdata;
    error = apb_aborted ? 1'b1 : apb_pslverr;
    apb_wait_states = waits;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, addr, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected_value, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected_value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expected_value,
                     mask));
  endtask

  function automatic logic [31:0] inject_word(int mode, int tile, int target, int col = 0, int row = 0,
                                              int flip_bit = 0);
    return 32'(mode & 3) | 32'(tile & 7) << 2 | 32'(target & 3) << 5 | 32'(col & 7) << 7
           | 32'(row & 7) << 10 | 32'(flip_bit & 31) << 13;
  endfunction

  task automatic inject(int mode, int tile, int target, int col = 0, int row = 0, int flip_bit = 0);
    reg_write(A_INJECT, inject_word(mode, tile, target, col, row, flip_bit));
  endtask

  // WAITS
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fill_empty(int limit = 200000);
    int count = 0;
    while ((model.fill_queue.size() > 0 || fill_valid) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit)
      fail($sformatf("fill stream stuck with %0d beats left", model.fill_queue.size()));
  endtask

  task automatic wait_drained(int limit = 200000);
    int count = 0;
    while (model.outstanding_rows() > 0 && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit)
      for (int t = 0; t < TILES; t++)
        if (!model.lenient[t] && model.expected_count[t] > 0)
          fail($sformatf("tile %0d never drained %0d rows", t, model.expected_count[t]));
  endtask

  task automatic wait_idle(int limit = 200000);
    logic [31:0] status;
    int polls = 0;
    wait_fill_empty(limit);
    wait_drained(limit);
    for (int t = 0; t < TILES; t++)
      if (!model.lenient[t] && model.waiting_passes(t) > 0)
        fail($sformatf("tile %0d: the bench model holds %0d passes that wait for data", t, model.waiting_passes(t)));
    do begin
      clk_cycles(20);
      reg_read(A_STATUS, status);
      polls++;
    end while (status[15:8] != 8'h00 && polls < 200);
    if (status[15:8] != 8'h00)
      fail($sformatf("tiles %b still busy", status[15:8]));
  endtask

  task automatic wait_marker(longint marker, int limit = 100000);
    int count = 0;
    while (fill_taken <= marker && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit)
      fail($sformatf("fill stream never reached beat %0d", marker));
  endtask

  task automatic wait_replays(int t, int count, int limit = 20000);
    int cycles = 0;
    while (replay_pulses[t] < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit)
      fail($sformatf("tile %0d: %0d replays seen, %0d expected", t, replay_pulses[t], count));
  endtask

  // PERFORMANCE SNAPSHOTS
  longint snap_start [TILES + 1];
  longint snap_end [TILES + 1];

  task automatic snapshot(output longint values [TILES + 1]);
    logic [31:0] value;
    longint cycles_before = cycles_since_reset;
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_CYCLES, value);
    values[TILES] = longint'(value);
    if (longint'(value) > cycles_since_reset + 2 || longint'(value) + 8 < cycles_before)
      fail($sformatf("PERF_CYCLES %0d outside the snapshot write (%0d to %0d cycles since reset)", value,
                     cycles_before, cycles_since_reset));
    for (int t = 0; t < TILES; t++) begin
      reg_read(A_PERF_VECTORS + 12'(4 * t), value);
      values[t] = longint'(value);
    end
  endtask

  task automatic check_vectors();
    longint values [TILES + 1];
    snapshot(values);
    for (int t = 0; t < TILES; t++)
      if (!model.lenient[t] && values[t] != (model.committed[t] & 64'hFFFF_FFFF))
        fail($sformatf("PERF_VECTORS[%0d] %0d, expected %0d", t, values[t], model.committed[t]));
  endtask

  task automatic check_quiet(bit expect_no_faults = 1'b1);
    reg_check(A_FILL_COUNT, 32'(fill_last_taken), 32'hFFFF_FFFF, "FILL_COUNT");
    reg_check(A_STATUS, 32'h0, 32'h0000_FFFF, "STATUS when idle");
    check_vectors();
    if (expect_no_faults) begin
      reg_check(A_FAULT_STICKY, 32'h0, 32'h0000_FFFF, "FAULT_STICKY without faults");
      for (int t = 0; t < TILES; t++)
        reg_check(A_REPLAYS + 12'(4 * t), 32'h0, 32'h00FF_FFFF, $sformatf("REPLAYS[%0d] without faults", t));
      if (fault_output_cycles != 0)
        fail($sformatf("fault outputs were asserted for %0d cycles without a fault", fault_output_cycles));
    end
  endtask

  // RESETS
  function automatic void forget_clk_side();
    model.fill_queue.delete();
    fill_abandon = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      model.reset_tile(t);
      model.committed[t] = 0;
      model.lenient[t] = 1'b0;
      model.dropping[t] = 1'b0;
      last_pass_drained[t] = -1;
    end
  endfunction

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    clk_cycles(8);
    monitors_on = 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  // REGISTER CHECKS AFTER RESET
  task automatic check_register_map();
    logic [31:0] value;
    bit error;
    reg_check(A_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID");
    if (apb_wait_states != 0)
      fail($sformatf("ID read took %0d wait states", apb_wait_states));
    reg_check(A_CONFIG, 32'h3, 32'h0000_000F, "CONFIG reset value");
    if (apb_wait_states != 0)
      fail($sformatf("CONFIG read took %0d wait states", apb_wait_states));
    reg_check(A_CONFIG | 12'h3, 32'h3, 32'h0000_000F, "CONFIG with paddr[1:0] set");
    reg_check(A_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after reset");
    reg_check(A_FAULT_CLEAR, 32'h0, 32'hFFFF_FFFF, "FAULT_CLEAR reads 0");
    reg_check(A_FILL_COUNT, 32'h0, 32'hFFFF_FFFF, "FILL_COUNT after reset");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr = (i == 0) ? 12'h084 : (i == 1) ? 12'h0FC : (i == 2) ? 12'h800 : 12'hFFC;
      apb_access(1'b0, addr, 32'h0, value, error);
      if (!error || value !== 32'h0)
        fail($sformatf("read of unmapped %h: pslverr %0b, data %h", addr, error, value));
      apb_access(1'b1, addr, 32'h0000_0001, value, error);
      if (!error)
        fail($sformatf("write to unmapped %h ended without pslverr", addr));
    end
    reg_check(A_CONFIG, 32'h3, 32'h0000_000F, "CONFIG after unmapped writes");
    reg_write(A_CONFIG, 32'h7);
    reg_check(A_CONFIG, 32'h7, 32'h0000_000F, "CONFIG write");
    reg_write(A_CONFIG, 32'h3);
    reg_write(A_INJECT, inject_word(MODE_OFF, 5, TARGET_WEIGHT, 6, 3, 19));
    reg_check(A_INJECT, inject_word(MODE_OFF, 5, TARGET_WEIGHT, 6, 3, 19), 32'hFFFF_FFFF, "INJECT read back");
    reg_write(A_INJECT, 32'h0);
  endtask

  // CASE FILES
  logic [159:0] case_program [0:16383];
  logic [159:0] case_expect [0:16383];

  task automatic compare_log_with_file(string path);
    int index = 0;
    logged_row_t file_rows [$];
    for (index = 0; index < 16384 && case_expect[index][156]; index++)
      file_rows.push_back({case_expect[index][138:136], case_expect[index][134:128], case_expect[index][135],
                           case_expect[index][127:0]});
    for (int t = 0; t < TILES; t++) begin
      logged_row_t from_file [$];
      logged_row_t from_bench [$];
      foreach (file_rows[i])
        if (file_rows[i].tile == 3'(t))
          from_file.push_back(file_rows[i]);
      foreach (model.row_log[i])
        if (model.row_log[i].tile == 3'(t))
          from_bench.push_back(model.row_log[i]);
      if (from_file.size() != from_bench.size())
        fail($sformatf("%s: tile %0d has %0d expected rows, the bench model %0d", path, t, from_file.size(),
                       from_bench.size()));
      else
        foreach (from_file[i])
          if (from_file[i] != from_bench[i])
            fail($sformatf("%s: tile %0d row entry %0d differs from the bench model", path, t, i));
    end
  endtask

  int case_pulses [TILES];

  task automatic play_case(string name);
    string program_path = {"tests/cases/", name, "_prog.hex"};
    string expect_path = {"tests/cases/", name, "_expect.hex"};
    for (int i = 0; i < 16384; i++) begin
      case_program[i] = '0;
      case_expect[i] = '0;
    end
    $readmemh(program_path, case_program);
    $readmemh(expect_path, case_expect);
    if (case_program[0][159:156] == OP_END)
      fail($sformatf("%s is empty or missing", program_path));
    model.row_log.delete();
    model.log_rows = 1'b1;
    for (int t = 0; t < TILES; t++)
      case_pulses[t] = replay_pulses[t];
    for (int i = 0; i < 16384; i++) begin
      logic [159:0] op = case_program[i];
      if (op[159:156] == OP_END)
        break;
      case (op[159:156])
        OP_FILL: model.put(op[147:140], op[139:138], op[137:128], op[127:0], op[148]);
        OP_WAIT: begin
          wait_fill_empty();
          clk_cycles(int'(op[31:0]));
        end
        OP_DRAIN_READY: begin
          wait_fill_empty();
          drain_ready_pct = int'(op[7:0]);
        end
        OP_WAIT_IDLE: wait_idle();
        OP_APB_WRITE: begin
          wait_fill_empty();
          reg_write(op[43:32], op[31:0]);
        end
        OP_APB_CHECK: begin
          wait_fill_empty();
          reg_check(op[43:32], op[31:0], op[95:64], {name, " check"});
        end
        OP_FAULTS: begin
          automatic int t = int'(op[2:0]);
          wait_idle();
          if (replay_pulses[t] - case_pulses[t] != int'(op[15:8]))
            fail($sformatf("%s: tile %0d had %0d replays, the case expects %0d", name, t,
                           replay_pulses[t] - case_pulses[t], op[15:8]));
          if (uncorrectable_cycles[t] != 0)
            fail($sformatf("%s: tile %0d went uncorrectable", name, t));
          case_pulses[t] = replay_pulses[t];
          fault_output_cycles = 0;
        end
        default: fail($sformatf("%s: unknown operation %0d at line %0d", program_path, op[159:156], i));
      endcase
    end
    model.log_rows = 1'b0;
    compare_log_with_file(expect_path);
    wait_idle();
  endtask

  // TEST: WORKLOAD
  longint refill_cycles [$];

  task automatic record_refills();
    foreach (model.stream_markers[k]) begin
      while (fill_taken <= model.stream_markers[k])
        @(posedge clk);
      refill_cycles.push_back(cycles_since_reset);
    end
  endtask

  task automatic test_workload();
    int passes = 34;
    int aligned = 12;
    longint add_start [TILES + 1];
    longint add_end [TILES + 1];
    longint out_start [TILES + 1];
    longint out_end [TILES + 1];
    longint vectors;
    longint tile_min;
    real macs;
    real tile_macs;
    real output_macs;

    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, BANK_WORDS);
    model.put_acts(8'hFF, 1'b1, 0, BANK_WORDS);
    wait_fill_empty();

    // Every tile adds in passes 1 to ALIGNED - 1, and output tiles are staggered after that.
    model.put_stream(passes, 128, aligned, 8);
    fork
      record_refills();
    join_none

    wait_marker(model.stream_markers[1]);
    snapshot(add_start);
    wait_marker(model.stream_markers[10]);
    if (fill_taken > model.stream_markers[11])
      fail("adding window overran pass 10; register reads are too slow for the window");
    snapshot(add_end);
    wait_marker(model.stream_markers[20]);
    snapshot(out_start);
    wait_marker(model.stream_markers[28]);
    if (fill_taken > model.stream_markers[29])
      fail("output-tile window overran pass 28");
    snapshot(out_end);

    vectors = 0;
    tile_min = -1;
    for (int t = 0; t < TILES; t++) begin
      longint delta = add_end[t] - add_start[t];
      vectors += delta;
      if (tile_min < 0 || delta < tile_min)
        tile_min = delta;
    end
    macs = 32.0 * real'(vectors) / real'(add_end[TILES] - add_start[TILES]);
    tile_macs = 32.0 * real'(tile_min) / real'(add_end[TILES] - add_start[TILES]);
    vectors = 0;
    for (int t = 0; t < TILES; t++)
      vectors += out_end[t] - out_start[t];
    output_macs = 32.0 * real'(vectors) / real'(out_end[TILES] - out_start[TILES]);
    $display("adding window %0d cycles, output-tile window %0d cycles", add_end[TILES] - add_start[TILES],
             out_end[TILES] - out_start[TILES]);
    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE tile_macs_per_cycle %0.2f", tile_macs);
    $display("FIGURE output_tile_macs_per_cycle %0.2f", output_macs);
    if (macs < 256.0)
      fail($sformatf("cluster rate %0.2f MACs a cycle over adding passes, 256 required", macs));
    if (tile_macs < 32.0)
      fail($sformatf("slowest tile %0.2f MACs a cycle over adding passes, 32 required", tile_macs));
    if (output_macs < 256.0 * 8.0 / 9.0)
      fail($sformatf("rate across output tiles %0.2f, at least %0.2f required", output_macs, 256.0 * 8.0 / 9.0));

    wait_idle();
    begin
      string line = "cycles between the refills of passes 0 to 29 (one pass apart):";
      for (int k = 1; k < refill_cycles.size(); k++)
        line = {line, $sformatf(" %0d", refill_cycles[k] - refill_cycles[k - 1])};
      $display("%s", line);
    end
    check_quiet();
    $display("FIGURE cycles %0d", cycles_since_reset);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    logic [31:0] value;
    int worst = 0;
    for (int t = 0; t < TILES; t++)
      model.put_weights(t, 3);
    model.put_acts(8'hFF, 1'b1, 40, 2);
    wait_fill_empty();
    clk_cycles(40);
    model.put_desc(8'hFF, desc(1'b1, 41, 1, 3, 77, 1'b1, 1'b1, 1'b0));
    wait_idle();
    for (int t = 0; t < TILES; t++) begin
      reg_read(A_LATENCY + 12'(4 * t), value);
      if (int'(value[5:0]) > worst)
        worst = int'(value[5:0]);
      if (value[5:0] != 6'(LATENCY_SPEC))
        fail($sformatf("LATENCY[%0d] is %0d, the interface gives %0d without contention", t, value[5:0],
                       LATENCY_SPEC));
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, at most %0d allowed", worst, LATENCY_LIMIT));
    check_quiet();
  endtask

  // TEST: FILL
  task automatic test_fill();
    drain_ready_pct = 30;
    fill_valid_pct = 70;

    // per-tile weights, one beat wrapping from word 127 to word 0
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put(8'h81, KIND_WEIGHT, 10'h37F, {random_word(), random_word()});

    // broadcast, per-tile and partial-mask activations
    model.put_acts(8'hFF, 1'b0, 0, BANK_WORDS);
    for (int t = 0; t < TILES; t++)
      model.put_acts(8'(1 << t), 1'b1, 0, 64);
    model.put_acts(8'h0F, 1'b1, 64, 64);
    model.put_acts(8'hF0, 1'b1, 64, 64);
    model.put_acts(8'hA5, 1'b1, 128, 128);
    model.put_acts(8'h5A, 1'b1, 128, 128);

    // dropped beats and a no-op descriptor
    model.put(8'h00, KIND_WEIGHT, 10'h0, {random_word(), random_word()});
    model.put(8'hFF, KIND_RESERVED, 10'h155, {random_word(), random_word()});
    model.put_desc(8'hFF, 64'hFFFF_FFFF_FFFF_FFFE, 64'h0);

    // release every word of both banks, then refill and read again with wraps
    fill_on_negedge = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 2; b++)
        for (int q = 0; q < 4; q++)
          model.put_desc(8'hFF, desc(1'(b), 64 * q + 3, 64, (b + q) % 8, 64 * q + 17, 1'b1, 1'b1, 1'b1));
      for (int b = 0; b < 2; b++)
        for (int q = 0; q < 4; q++)
          model.put_acts(8'hFF, 1'(b), 64 * q + 3, 64);
    end
    fill_on_negedge = 1'b0;
    model.put_desc(8'hFF, desc(1'b0, 250, 10, 5, 122, 1'b1, 1'b0, 1'b0),
             desc(1'b0, 250, 10, 6, 122, 1'b0, 1'b1, 1'b0));
    wait_idle();

    // Drain held off: a first pass waits for the drain, its refills wait for the
    // first pass, and the input buffers and fill credits run out.
    drain_ready_pct = 100;
    fill_valid_pct = 100;
    drain_hold = 1'b1;
    model.put_desc(8'h08, desc(1'b0, 100, 16, 1, 0, 1'b1, 1'b1, 1'b0));
    model.put_desc(8'h08, desc(1'b0, 100, 16, 2, 0, 1'b1, 1'b1, 1'b1));
    model.put_acts(8'h08, 1'b0, 100, 16);
    for (int i = 0; i < 4; i++) begin
      model.put(8'h08, KIND_WEIGHT, 10'(28 + 2 * (i % 2)), {random_word(), random_word()});
      model.put(8'hFF, KIND_WEIGHT, 10'(28 + 2 * (i % 2)), {random_word(), random_word()});
    end
    begin
      longint stalled_before = fill_stalled_cycles;
      longint taken_before;
      clk_cycles(300);
      taken_before = fill_taken;
      clk_cycles(100);
      if (fill_taken != taken_before)
        fail("fill port kept taking beats while one tile had no credit");
      if (fill_stalled_cycles == stalled_before)
        fail("fill_ready never dropped with the input buffers full");
      if (!drain_valid)
        fail("no row offered while drain_ready was held at 0");
    end
    drain_hold = 1'b0;
    wait_idle();
    if (drain_stalled_cycles == 0)
      fail("drain backpressure was never applied");
    check_quiet();
  endtask

  // TEST: SHORT PASSES
  task automatic test_short();
    logic [159:0] count_word [0:1];
    int cases;
    count_word[0] = '0;
    $readmemh("tests/cases/short_count.hex", count_word);
    cases = int'(count_word[0][31:0]);
    if (cases == 0)
      fail("tests/cases/short_count.hex names no case");
    for (int i = 0; i < cases; i++)
      play_case($sformatf("short_%02d", i));
    check_quiet();
  endtask

  task automatic check_replays(int t, int replays, int uncorrectable, int pulses_before);
    reg_check(A_REPLAYS + 12'(4 * t), 32'(replays) | 32'(uncorrectable) << 16, 32'h00FF_FFFF,
              $sformatf("REPLAYS[%0d]", t));
    if (replay_pulses[t] - pulses_before != replays)
      fail($sformatf("tile %0d: %0d replay pulses on fault_tile, REPLAYS says %0d", t,
                     replay_pulses[t] - pulses_before, replays));
  endtask

  task automatic clear_fault_records(int t);
    reg_write(A_REPLAYS + 12'(4 * t), 32'h0);
    reg_check(A_REPLAYS + 12'(4 * t), 32'h0, 32'h00FF_FFFF, "REPLAYS after a write");
    reg_write(A_FAULT_STICKY, 32'h0101 << t);
    reg_check(A_FAULT_STICKY, 32'h0, 32'h0000_FFFF, "FAULT_STICKY after write-one-to-clear");
  endtask

  // TEST: REPLAY
  task automatic test_replay();
    int targets [3] = '{TARGET_SUM, TARGET_RESIDUE, TARGET_ADDER};
    int bits [3] = '{23, 1, 31};
    int next_word [TILES];
    logic [31:0] value;
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < 4; s++)
        model.put_weights(t, s);
      next_word[t] = 0;
    end
    model.put_acts(8'hFF, 1'b1, 0, 64);
    wait_idle();

    // ABORT ON THE FIRST PASS AFTER RESET
    // Limits 1 and 2 end the pass after an odd and an even number of weight-bank
    // loads; the passes after FAULT_CLEAR must still find their weights in bank 0.
    for (int limit = 1; limit <= 2; limit++) begin
      int t = 8 - limit;
      int pulses_before = replay_pulses[t];
      reg_write(A_CONFIG, 32'(limit));
      inject(MODE_PERSISTENT, t, TARGET_SUM, limit, 0, 5 + limit);
      model.lenient[t] = 1'b1;
      model.put_desc(8'(1 << t), desc(1'b1, 2 * limit, 2, limit, 0, 1'b1, 1'b1, 1'b0));
      wait_fill_empty();
      expect_uncorrectable(t, limit, pulses_before, 1'b0);
      model.dropping[t] = 1'b1;
      reg_write(A_CONFIG, 32'h3);
      recover_tile(t);
      uncorrectable_cycles[t] = 0;
      next_word[t] = 32;
    end
    fault_output_cycles = 0;

    for (int point = 0; point < 3; point++) begin
      for (int k = 0; k < 3; k++) begin
        int t = (3 * point + k) % TILES;
        int target = targets[k];
        int flip_bit = (point == 0) ? bits[k] : $urandom_range(bits[k]);
        int col = $urandom_range(3);
        int pulses_before = replay_pulses[t];
        int start = 2 * next_word[t];
        next_word[t] += 4;
        case (point)
          0: begin
            // first vector of a pass on an idle tile
            inject(MODE_ONCE, t, target, col, 0, flip_bit);
            model.put_desc(8'(1 << t), desc(1'b1, 4 * k, 6, k, 10 * k, 1'b1, 1'b1, 1'b0));
            wait_idle();
            check_replays(t, 1, 0, pulses_before);
            reg_read(A_LATENCY + 12'(4 * t), value);
            if (value[5:0] <= 6'(LATENCY_SPEC))
              fail($sformatf("LATENCY[%0d] %0d does not include the replay of the first vector", t, value[5:0]));
          end
          1: begin
            // last vector of a pass, with the next pass issuing behind it
            model.put_stalled_pass(t, 1'b0, start, 5, 1, 40);
            model.put_desc(8'(1 << t), desc(1'b1, 8, 12, 2, 60, 1'b1, 1'b1, 1'b0));
            wait_fill_empty();
            clk_cycles(60);
            inject(MODE_ONCE, t, target, col, 0, flip_bit);
            model.release_stalled_pass(t, 1'b0, start, 5);
            wait_idle();
            check_replays(t, 1, 0, pulses_before);
          end
          default: begin
            // once injection while the persistent one keeps the vector replaying
            reg_write(A_CONFIG, 32'hF);
            model.put_stalled_pass(t, 1'b0, start, 5, 3, 90);
            wait_fill_empty();
            clk_cycles(60);
            inject(MODE_PERSISTENT, t, (target == TARGET_SUM) ? TARGET_RESIDUE : TARGET_SUM, col, 0, 0);
            model.release_stalled_pass(t, 1'b0, start, 5);
            wait_replays(t, pulses_before + 1);
            inject(MODE_ONCE, t, target, col, 0, flip_bit);
            wait_idle();
            reg_read(A_REPLAYS + 12'(4 * t), value);
            if (value[23:16] != 8'h0 || value[15:0] < 16'd2)
              fail($sformatf("REPLAYS[%0d] %h after replays under a persistent and a once injection", t, value));
            if (int'(value[15:0]) != replay_pulses[t] - pulses_before)
              fail($sformatf("tile %0d: %0d replay pulses, REPLAYS says %0d", t, replay_pulses[t] - pulses_before,
                             value[15:0]));
            reg_write(A_CONFIG, 32'h3);
          end
        endcase
        reg_check(A_FAULT_STICKY, 32'h1 << t, 32'h0000_FFFF, "FAULT_STICKY after a replay");
        clear_fault_records(t);
        reg_check(A_INJECT, inject_word(MODE_ONCE, t, target, col, 0, flip_bit), 32'hFFFF_FFFF, "INJECT read back");
      end
    end
    if (fault_output_cycles == 0)
      fail("fault_correctable never pulsed");
    last_pass_replays(2);
    fault_output_cycles = 0;
    for (int t = 0; t < TILES; t++)
      if (uncorrectable_cycles[t] != 0)
        fail($sformatf("tile %0d went uncorrectable during correctable replays", t));
    check_quiet(1'b0);
  endtask

  // LAST PASS OF LENGTH 2 WITH A REPLAY
  // The INJECT write starts at a fixed pclk edge, and each try sends the last pass's
  // descriptor one clk cycle earlier, so the once flip moves across the pass and past
  // it. Which vector takes the flip is not visible at the ports and is not checked.
  // Every try that replays must show exactly one replay in REPLAYS and one
  // fault_correctable pulse, and both rows must drain once with the right sums.
  task automatic last_pass_replays(int t);
    int replayed = 0;
    model.put_weights(t, 6);
    model.put_weights(t, 7);
    for (int delay = 0; delay < 48; delay++) begin
      int pulses_before = replay_pulses[t];
      int word = 128 + 2 * delay;
      int base = (2 * delay) % 128;
      model.put_acts(8'(1 << t), 1'b0, word, 2);
      model.put_acts(8'(1 << t), 1'b1, word, 2);
      model.put_desc(8'(1 << t), desc(1'b1, word, 2, 6, base, 1'b1, 1'b0, 1'b0));
      wait_idle();
      @(negedge pclk);
      fork
        begin
          repeat (6) @(posedge pclk);
          inject(MODE_ONCE, t, TARGET_SUM, 3, 0, 12);
        end
        begin
          clk_cycles(48 - delay);
          model.put_desc(8'(1 << t), desc(1'b0, word, 2, 7, base, 1'b0, 1'b1, 1'b0));
        end
      join
      wait_idle();
      if (replay_pulses[t] == pulses_before) begin
        inject(MODE_OFF, t, TARGET_SUM);
        check_replays(t, 0, 0, pulses_before);
      end else begin
        check_replays(t, 1, 0, pulses_before);
        clear_fault_records(t);
        replayed++;
      end
    end
    $display("FIGURE last_pass_tries_with_replay %0d", replayed);
    if (replayed == 0)
      fail($sformatf("tile %0d: no try of the last pass replayed", t));
  endtask

  // TEST: SIMULTANEOUS MISMATCHES
  // The weight flip stays in the next pass's bank, and a replay reloads only the
  // failing pass's set. With the adder check at stage 18 the next pass's first vector
  // should fail in the array one cycle before v fails in the adder, so that the adder
  // verdict joins the replay started the cycle before. That cycle is not seen at the
  // ports, and the run judges only the drained sums and the replay counts.
  task automatic test_simultaneous();
    int tiles [2] = '{2, 6};
    logic [31:0] value;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 4; s++)
        model.put_weights(t, s);
    wait_idle();
    reg_write(A_CONFIG, 32'hF);
    foreach (tiles[i]) begin
      int t = tiles[i];
      int pulses_before = replay_pulses[t];
      model.put_stalled_pass(t, 1'b0, 16 * i, 5, 0, 0);
      model.put_acts(8'(1 << t), 1'b1, 16 * i, 8);
      model.put_desc(8'(1 << t), desc(1'b1, 16 * i, 8, 1, 20, 1'b1, 1'b1, 1'b0));
      wait_fill_empty();
      clk_cycles(80);
      inject(MODE_ONCE, t, TARGET_WEIGHT, 1 + i, 2 + i, 3 + i);
      inject(MODE_PERSISTENT, t, TARGET_ADDER, 2 - i, 0, 5 + 20 * i);
      model.release_stalled_pass(t, 1'b0, 16 * i, 5);
      wait_replays(t, pulses_before + 2);
      inject(MODE_OFF, t, TARGET_ADDER);
      wait_idle();
      reg_read(A_REPLAYS + 12'(4 * t), value);
      if (value[23:16] != 8'h0 || value[15:0] < 16'd2)
        fail($sformatf("REPLAYS[%0d] %h after simultaneous mismatches", t, value));
      if (int'(value[15:0]) != replay_pulses[t] - pulses_before)
        fail($sformatf("tile %0d: %0d replay pulses, REPLAYS says %0d", t, replay_pulses[t] - pulses_before,
                       value[15:0]));
      clear_fault_records(t);
    end
    adder_failure_ahead_of_pass(4);
    reg_write(A_CONFIG, 32'h3);
    for (int t = 0; t < TILES; t++)
      if (uncorrectable_cycles[t] != 0)
        fail($sformatf("tile %0d went uncorrectable", t));
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // ADDER FAILURE WITH THE NEXT PASS BEHIND IT
  // Pass A is held before its fourth vector v with the weight flip in place and the
  // adder injection on, and pass B follows. The sequence is written so that the adder
  // fails v while B waits for its reload, but the cycle of each verdict is not visible
  // at the ports. The run checks that both passes add to rows written before and drain
  // with the right sums, so a vector committed twice shows there, and that REPLAYS
  // matches the fault_correctable pulses.
  // An adder verdict on v and an array verdict on v + 2 in one cycle cannot be set up
  // from the ports: INJECT holds one setting, the weight flip reaches both array banks,
  // and a replay reloads both.
  task automatic adder_failure_ahead_of_pass(int t);
    int pulses_before = replay_pulses[t];
    logic [31:0] value;
    model.put_acts(8'(1 << t), 1'b1, 48, 8);
    model.put_desc(8'(1 << t), desc(1'b1, 48, 8, 2, 40, 1'b1, 1'b0, 1'b0));
    model.put_acts(8'(1 << t), 1'b0, 32, 4);
    model.hold_allowed = 1'b1;
    model.put_desc(8'(1 << t), desc(1'b0, 33, 5, 0, 40, 1'b0, 1'b1, 1'b0));
    model.hold_allowed = 1'b0;
    model.put_desc(8'(1 << t), desc(1'b1, 48, 3, 1, 45, 1'b0, 1'b1, 1'b0));
    wait_fill_empty();
    clk_cycles(80);
    inject(MODE_ONCE, t, TARGET_WEIGHT, 1, 2, 3);
    inject(MODE_PERSISTENT, t, TARGET_ADDER, 2, 0, 5);
    model.put_acts(8'(1 << t), 1'b0, 36, 2);
    wait_replays(t, pulses_before + 2);
    inject(MODE_OFF, t, TARGET_ADDER);
    wait_idle();
    reg_read(A_REPLAYS + 12'(4 * t), value);
    if (value[23:16] != 8'h0 || value[15:0] < 16'd2)
      fail($sformatf("REPLAYS[%0d] %h after simultaneous mismatches", t, value));
    if (int'(value[15:0]) != replay_pulses[t] - pulses_before)
      fail($sformatf("tile %0d: %0d replay pulses, REPLAYS says %0d", t, replay_pulses[t] - pulses_before,
                     value[15:0]));
    clear_fault_records(t);
  endtask

  // Brings a tile back after an uncorrectable fault and checks that it computes again.
  task automatic recover_tile(int t);
    logic [31:0] value;
    inject(MODE_OFF, t, TARGET_SUM);
    reg_write(A_FAULT_CLEAR, 32'h1 << t);
    clk_cycles(10);
    if (fault_uncorrectable || fault_tile != 8'h00)
      fail($sformatf("fault outputs still set after FAULT_CLEAR of tile %0d", t));
    reg_check(A_STATUS, 32'h0, 32'h0000_00FF, "STATUS after FAULT_CLEAR");
    reg_check(A_FAULT_CLEAR, 32'h0, 32'hFFFF_FFFF, "FAULT_CLEAR reads 0");

    // The dropped passes committed an unknown number of vectors, so the count restarts from the register.
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    model.committed[t] = longint'(value);
    model.reset_tile(t);
    model.dropping[t] = 1'b0;
    model.lenient[t] = 1'b0;
    for (int s = 0; s < 4; s++)
      model.put_weights(t, s);
    model.put_acts(8'(1 << t), 1'b0, 0, 32);
    model.put_acts(8'(1 << t), 1'b1, 0, 32);
    model.put_desc(8'(1 << t), desc(1'b0, 0, 32, 0, 0, 1'b1, 1'b0, 1'b0), desc(1'b1, 0, 32, 1, 0, 1'b0, 1'b0, 1'b1));
    model.put_desc(8'(1 << t), desc(1'b0, 0, 32, 2, 0, 1'b0, 1'b1, 1'b0));
    model.put_acts(8'(1 << t), 1'b1, 0, 32);
    model.put_desc(8'(1 << t), desc(1'b1, 0, 32, 3, 64, 1'b1, 1'b1, 1'b0));
    wait_idle();
    reg_read(A_FAULT_STICKY, value);
    reg_write(A_FAULT_STICKY, value);
    reg_check(A_FAULT_STICKY, 32'h0, 32'h0000_FFFF, "FAULT_STICKY after write-one-to-clear");
    reg_write(A_REPLAYS + 12'(4 * t), 32'h0);
  endtask

  task automatic expect_uncorrectable(int t, int replays, int pulses_before, bit others_busy_allowed);
    logic [31:0] value;
    int cycles = 0;
    while (!(fault_uncorrectable && fault_tile[t]) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 20000)
      fail($sformatf("tile %0d never reported an uncorrectable fault", t));
    clk_cycles(20);
    if (!fault_uncorrectable || fault_tile != (8'h1 << t))
      fail($sformatf("fault outputs %0b %b while tile %0d holds an uncorrectable fault", fault_uncorrectable,
                     fault_tile, t));
    check_replays(t, replays, 1, pulses_before);
    reg_read(A_STATUS, value);
    if (value[7:0] != (8'h1 << t))
      fail($sformatf("STATUS[7:0] %b with tile %0d uncorrectable", value[7:0], t));
    if (value[8 + t])
      fail($sformatf("tile %0d still busy after model.dropping its work", t));
    reg_read(A_FAULT_STICKY, value);
    if (!value[8 + t] || value[t] != (replays > 0))
      fail($sformatf("FAULT_STICKY %h after an uncorrectable fault of tile %0d", value[15:0], t));
  endtask

  // TEST: UNCORRECTABLE
  task automatic test_uncorrectable();
    int pulses_before;
    drain_ready_pct = 80;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, 64);
    model.put_acts(8'hFF, 1'b1, 0, 64);
    wait_idle();

    // persistent sum flip on tile 5 in the middle of a broadcast stream
    pulses_before = replay_pulses[5];
    model.put_stream(16, 32, -1, 4);
    wait_marker(model.stream_markers[4]);
    model.lenient[5] = 1'b1;
    inject(MODE_PERSISTENT, 5, TARGET_SUM, 2, 0, 7);
    wait_marker(model.stream_markers[6]);
    model.dropping[5] = 1'b1;
    wait_fill_empty();
    wait_drained();
    expect_uncorrectable(5, 3, pulses_before, 1'b0);
    reg_check(A_FAULT_CLEAR, 32'h0, 32'hFFFF_FFFF, "FAULT_CLEAR reads 0");
    reg_write(A_FAULT_CLEAR, 32'h0000_0002);
    clk_cycles(20);
    if (!fault_uncorrectable || fault_tile != 8'h20)
      fail("FAULT_CLEAR of another tile changed the fault outputs");
    recover_tile(5);

    // replay limit 0: the first failure is uncorrectable
    reg_write(A_CONFIG, 32'h0);
    pulses_before = replay_pulses[1];
    inject(MODE_ONCE, 1, TARGET_ADDER, 1, 0, 30);
    model.lenient[1] = 1'b1;
    model.put_acts(8'h02, 1'b0, 200, 4);
    model.put_desc(8'h02, desc(1'b0, 200, 4, 0, 0, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    expect_uncorrectable(1, 0, pulses_before, 1'b0);
    model.dropping[1] = 1'b1;
    reg_write(A_CONFIG, 32'h3);
    recover_tile(1);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: WEIGHT REGISTER
  task automatic test_weight();
    int pulses_before;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 4; s++)
        model.put_weights(t, s);
    wait_idle();

    // once, in the middle of a pass
    pulses_before = replay_pulses[4];
    model.put_stalled_pass(4, 1'b1, 20, 7, 2, 30);
    wait_fill_empty();
    clk_cycles(60);
    inject(MODE_ONCE, 4, TARGET_WEIGHT, 3, 7, 7);
    model.release_stalled_pass(4, 1'b1, 20, 7);
    wait_idle();
    check_replays(4, 1, 0, pulses_before);
    clear_fault_records(4);

    // persistent: every reload is flipped too, so the vector can never pass
    pulses_before = replay_pulses[6];
    inject(MODE_PERSISTENT, 6, TARGET_WEIGHT, 0, 4, 2);
    model.lenient[6] = 1'b1;
    model.put_acts(8'h40, 1'b0, 0, 16);
    model.put_desc(8'h40, desc(1'b0, 0, 16, 1, 0, 1'b1, 1'b1, 1'b0));
    model.put_acts(8'hBF, 1'b0, 0, 16);
    model.put_desc(8'hBF, desc(1'b0, 0, 16, 1, 0, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    expect_uncorrectable(6, 3, pulses_before, 1'b1);
    model.dropping[6] = 1'b1;
    wait_drained();
    recover_tile(6);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: WRAP
  task automatic test_wrap();
    logic [159:0] file_rows [0:31];
    logic [63:0] low = {8{8'h80}};
    logic [63:0] high = {8{8'h7F}};
    logic [63:0] minus = {8{8'h80}};
    logic [63:0] plus = {8{8'h7F}};
    int passes;
    logic [7:0] tiles;
    for (int i = 0; i < 32; i++)
      file_rows[i] = '0;
    $readmemh("tests/cases/wrap_expect.hex", file_rows);
    passes = int'(file_rows[0][31:0]);
    tiles = file_rows[0][39:32];
    if (passes < 16000)
      fail($sformatf("wrap_expect.hex gives %0d passes, too few to reach 2^31", passes));
    for (int s = 0; s < 2; s++) begin
      model.put(8'hFF, KIND_WEIGHT, 10'(4 * s), {plus, minus}, 1'b0);
      model.put(8'hFF, KIND_WEIGHT, 10'(4 * s + 2), {plus, minus}, 1'b1);
    end
    model.put(8'hFF, KIND_ACT, 10'h000, {high, low});
    model.row_log.delete();
    model.log_rows = 1'b1;
    for (int j = 0; j < passes; j += 2)
      model.put_desc(tiles, desc(1'b0, 0, 2, 0, 0, j == 0, j == passes - 1, 1'b0),
               (j + 1 < passes) ? desc(1'b0, 0, 2, 1, 0, 1'b0, j + 1 == passes - 1, 1'b0) : 64'h0);
    model.log_rows = 1'b0;
    for (int i = 0; i < 31; i++)
      case_expect[i] = file_rows[i + 1];
    case_expect[31] = '0;
    compare_log_with_file("tests/cases/wrap_expect.hex");
    wait_idle(4000000);
    check_quiet();
  endtask

  // A traffic stream on every tile with drains, for the reset runs.
  task automatic start_traffic(int passes);
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, 64);
    model.put_acts(8'hFF, 1'b1, 0, 64);
    model.put_stream(passes, 32, -1, 3);
  endtask

  // TEST: RST_N ALONE
  task automatic test_reset_clk();
    logic [31:0] value;
    bit error;
    bit error_after;
    logic [31:0] marker_value = inject_word(MODE_OFF, 6, TARGET_RESIDUE, 2, 5, 17);
    int pulses_before;
    drain_ready_pct = 60;

    // a one-shot injection that has run must not run again after the reset
    inject(MODE_ONCE, 3, TARGET_SUM, 1, 0, 4);
    start_traffic(12);
    wait_replays(3, 1);
    reg_write(A_CONFIG, 32'h0);
    wait_marker(model.stream_markers[4]);

    // reset in mid-traffic while an INJECT write is in the crossing
    fork
      apb_access(1'b1, A_INJECT, inject_word(MODE_ONCE, 4, TARGET_SUM, 0, 0, 9), value, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        forget_clk_side();
        fill_dummy = 1'b1;
      end
    join
    $display("INJECT write in the crossing at reset ended with pslverr %0b", error);
    apb_access(1'b0, A_STATUS, 32'h0, value, error);
    if (!error || value !== 32'h0)
      fail("clk-side read during rst_n did not end with pslverr and 0");
    apb_access(1'b1, A_REPLAYS, 32'h0, value, error);
    if (!error)
      fail("clk-side write during rst_n did not end with pslverr");
    reg_check(A_CONFIG, 32'h0, 32'h0000_000F, "CONFIG kept through rst_n");
    clk_cycles(200);

    // release, with a fill beat and an APB access in the first cycle after
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 4; s++)
        model.put_weights(t, s);
    @(negedge clk);
    fill_dummy = 1'b0;
    rst_n = 1'b1;
    apb_access(1'b1, A_INJECT, marker_value, value, error_after);

    // The interface gives no bound on how long the pclk side keeps answering
    // pslverr after the release, so the read-back is repeated until it is taken.
    begin
      int tries = 0;
      do begin
        apb_access(1'b0, A_INJECT, 32'h0, value, error);
        tries++;
      end while (error && tries < 50);
      $display("write in the first cycle after rst_n: pslverr %0b; INJECT readable after %0d reads", error_after,
               tries);
      if (error)
        fail("clk-side registers still end with pslverr long after rst_n");
      else if (value !== (error_after ? 32'h0 : marker_value))
        fail($sformatf("INJECT %h after the write in the first cycle after rst_n (pslverr %0b)", value,
                       error_after));
    end
    pulses_before = 0;
    for (int t = 0; t < TILES; t++)
      pulses_before += replay_pulses[t];
    fault_output_cycles = 0;
    model.put_acts(8'hFF, 1'b0, 0, 64);
    for (int j = 0; j < 6; j++)
      model.put_desc(8'hFF, desc(1'b0, 32 * (j % 2), 32, j % 4, 32 * (j % 4), 1'b1, 1'b1, 1'b0));
    wait_idle();
    for (int t = 0; t < TILES; t++)
      pulses_before -= replay_pulses[t];
    if (pulses_before != 0 || fault_output_cycles != 0)
      fail("an injection written before rst_n acted after it");
    check_quiet();

    // CONFIG is sent again after the reset: limit 0 makes one flip uncorrectable
    pulses_before = replay_pulses[2];
    inject(MODE_ONCE, 2, TARGET_ADDER, 3, 0, 12);
    model.lenient[2] = 1'b1;
    model.put_desc(8'h04, desc(1'b0, 0, 4, 0, 0, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    expect_uncorrectable(2, 0, pulses_before, 1'b0);
    model.dropping[2] = 1'b1;
    reg_write(A_CONFIG, 32'h3);
    recover_tile(2);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: PRESETN ALONE
  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] first_value = inject_word(MODE_OFF, 7, TARGET_WEIGHT, 5, 3, 9);
    logic [31:0] crossing_value = inject_word(MODE_ONCE, 2, TARGET_SUM, 0, 0, 9);
    bit error;
    int pulses_before;
    drain_ready_pct = 70;

    // a correctable fault whose sticky bit must survive presetn
    inject(MODE_ONCE, 0, TARGET_RESIDUE, 0, 0, 0);
    start_traffic(16);
    wait_replays(0, 1);
    reg_write(A_INJECT, first_value);
    reg_write(A_CONFIG, 32'h1);
    pulses_before = replay_pulses[2];
    wait_marker(model.stream_markers[4]);

    // presetn in mid-traffic while an INJECT write is in the crossing
    fork
      apb_access(1'b1, A_INJECT, crossing_value, value, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // first cycle after the reset: a pclk-side read, then a clk-side one
    apb_access(1'b0, A_CONFIG, 32'h0, value, error);
    if (error || value[3:0] !== 4'h3)
      fail($sformatf("CONFIG %h, pslverr %0b right after presetn; reset value 3 expected", value, error));
    reg_read(A_STATUS, value);
    reg_check(A_FAULT_STICKY, 32'h1, 32'h0000_0001, "FAULT_STICKY kept through presetn");
    reg_read(A_INJECT, value);
    if (value !== first_value && value !== crossing_value)
      fail($sformatf("INJECT %h after presetn, neither value written", value));

    wait_idle();
    if (replay_pulses[2] - pulses_before > 1)
      fail($sformatf("INJECT write in the crossing at presetn acted %0d times", replay_pulses[2] - pulses_before));
    reg_write(A_REPLAYS + 12'd8, 32'h0);
    reg_write(A_REPLAYS, 32'h0);
    reg_write(A_FAULT_STICKY, 32'hFFFF);

    // CONFIG sent again with its reset value: a persistent flip takes three replays
    pulses_before = replay_pulses[1];
    inject(MODE_PERSISTENT, 1, TARGET_SUM, 2, 0, 11);
    model.lenient[1] = 1'b1;
    model.put_acts(8'h02, 1'b0, 0, 6);
    model.put_desc(8'h02, desc(1'b0, 0, 6, 1, 0, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    expect_uncorrectable(1, 3, pulses_before, 1'b0);
    model.dropping[1] = 1'b1;
    recover_tile(1);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // MAIN
  initial begin
    int seed = 1;
    real watchdog_us = 400.0;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (test_name != "workload")
      pclk_period_ns = 10.03;
    if (test_name == "wrap")
      watchdog_us = 2500.0;
    for (int t = 0; t < TILES; t++) begin
      model.expected_count[t] = 0;
      model.committed[t] = 0;
      model.lenient[t] = 1'b0;
      model.dropping[t] = 1'b0;
      replay_pulses[t] = 0;
      uncorrectable_cycles[t] = 0;
      last_pass_drained[t] = -1;
      last_row_drained[t] = -1;
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    initial_reset();
    check_register_map();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "fill")
      test_fill();
    else if (test_name == "short")
      test_short();
    else if (test_name == "replay")
      test_replay();
    else if (test_name == "simultaneous")
      test_simultaneous();
    else if (test_name == "uncorrectable")
      test_uncorrectable();
    else if (test_name == "weight")
      test_weight();
    else if (test_name == "wrap")
      test_wrap();
    else if (test_name == "reset_clk")
      test_reset_clk();
    else if (test_name == "reset_apb")
      test_reset_apb();
    else
      fail($sformatf("unknown test %s", test_name));

    $display("%0d rows drained, %0d fill beats taken, %0d clk cycles", rows_drained, fill_taken, cycles_since_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
