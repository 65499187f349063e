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
  logic [7:0]   fault_replay;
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
    .fault_replay        (fault_replay),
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
  int  crossing_accesses = 0;      // clk-side accesses that ended without pslverr since the last reset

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
      fill_kind <= KIND_RESTART;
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
  // A tile scans its waiting rows upward from the row after the one it drained last.
  // Which rows wait is not visible at the ports, but vectors of a tile commit in
  // order, so a row whose write committed at least ORDER_MARGIN vectors before a row
  // already drained was waiting when the tile chose this one. Skipping such a row is
  // an error. The first drain after a reset or an uncorrectable fault is not judged.
  localparam int ORDER_MARGIN = 4;

  int  drain_ready_pct = 100;
  bit  drain_hold = 1'b0;
  bit  drain_was_stalled = 1'b0;
  logic [138:0] drain_held;
  int  last_pass_drained [TILES];
  int  drain_pointer [TILES];        // last row drained by each tile, -1 when unknown
  longint drained_order [TILES];     // newest commit among the rows each tile has drained
  longint rows_drained = 0;
  longint drain_stalled_cycles = 0;
  bit     drain_timeline_on = 1'b0;
  longint drain_first_cycle [int];   // tile 0's drains, by pass
  longint drain_last_cycle [int];
  int     drain_trace_tile = -1;     // rows of this tile are kept in drain_trace
  int     drain_trace [$];

  function automatic void check_drain_order(int t, int r, longint order);
    longint newest = (order > drained_order[t]) ? order : drained_order[t];
    int p = drain_pointer[t];
    if (model.lenient[t]) begin
      drain_pointer[t] = -1;
      return;
    end
    if (p >= 0)
      for (int k = 1; k < PSUM_ROWS; k++) begin
        int q = (p + k) % PSUM_ROWS;
        if (q == r)
          break;
        if (model.expected[t][q].size() > 0 && model.expected[t][q][0].order + ORDER_MARGIN <= newest) begin
          fail($sformatf("drain order: tile %0d drained row %0d after row %0d while row %0d was waiting", t, r, p, q));
          break;
        end
      end
    drain_pointer[t] = r;
    drained_order[t] = newest;
  endfunction

  always @(posedge clk)
    drain_ready <= !drain_hold && ($urandom_range(99) < drain_ready_pct);

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++)
      if (fault_tile[t] === 1'b1)
        drain_pointer[t] = -1;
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
          check_drain_order(t, r, entry.order);
          last_pass_drained[t] = entry.pass_id;
          if (t == drain_trace_tile)
            drain_trace.push_back(r);
          if (drain_timeline_on && t == 0) begin
            if (!drain_first_cycle.exists(entry.pass_id))
              drain_first_cycle[entry.pass_id] = cycles_since_reset;
            drain_last_cycle[entry.pass_id] = cycles_since_reset;
          end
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
  logic [7:0] fault_replay_previous = '0;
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
        if ($isunknown({fill_ready, drain_valid, fault_correctable, fault_uncorrectable, fault_tile, fault_replay}))
          fail("unknown value on a clk-side control output");
        if (drain_valid && $isunknown({drain_tile, drain_row, drain_last, drain_data}))
          fail("unknown value on the drain port while drain_valid is 1");
        if (fault_correctable !== |fault_replay)
          fail($sformatf("fault_correctable %0b is not the OR of fault_replay %b", fault_correctable, fault_replay));
        if (fault_uncorrectable !== |fault_tile)
          fail($sformatf("fault_uncorrectable %0b is not the OR of fault_tile %b", fault_uncorrectable, fault_tile));
        if ((fault_replay & fault_replay_previous) != 8'h00)
          fail($sformatf("fault_replay %b held for two cycles", fault_replay));
        for (int t = 0; t < TILES; t++) begin
          if (fault_replay[t])
            replay_pulses[t]++;
          if (fault_tile[t])
            uncorrectable_cycles[t]++;
        end
        if (fault_correctable || fault_uncorrectable)
          fault_output_cycles++;
      end
    end
    fault_replay_previous = rst_n ? fault_replay : 8'h00;

    // edge counters, after the checks so that these see the values before this edge
    if (!rst_n) begin
      clk_edges_low++;
      clk_edges_high = 0;
      clk_reset_seen = 1'b1;
      cycles_since_reset = 0;
      crossing_accesses = 0;
    end else begin
      clk_edges_high++;
      clk_edges_low = 0;
      cycles_since_reset++;
    end
  end

  // Register outputs change only at a clk edge, so fill_ready cannot follow fill_valid.
  always @(fill_ready or drain_valid or fault_tile or fault_replay or fault_correctable or fault_uncorrectable)
    if (monitors_on && rst_n && $realtime != last_clk_rise)
      fail("clk-side output changed away from a clk edge");

  // PORT TIMELINE
  // The bench sees only the cluster's ports, so the timing that a directed case aims at
  // is confirmed from when beats were taken, rows left and fault outputs moved. bench_cycle
  // counts every clk edge and is not cleared by a reset.
  typedef struct packed {
    longint       cycle;
    logic [7:0]   dest;
    logic [1:0]   kind;
    logic [127:0] data;
  } taken_beat_t;

  typedef struct packed {
    longint       cycle;
    logic [2:0]   tile;
    logic [6:0]   row;
    logic         last;
  } taken_row_t;

  longint      bench_cycle = 0;
  bit          timeline_on = 1'b0;
  taken_beat_t beat_timeline [$];
  taken_row_t  row_timeline [$];
  longint      replay_timeline [TILES][$];
  longint      drain_held_timeline [$];      // cycles with drain_ready at 0
  longint      fault_rise_cycle [TILES];
  longint      fault_fall_cycle [TILES];
  logic [7:0]  fault_tile_previous = '0;

  always @(posedge clk) begin
    bench_cycle++;
    if (rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        if (fault_tile[t] === 1'b1 && !fault_tile_previous[t])
          fault_rise_cycle[t] = bench_cycle;
        if (fault_tile[t] === 1'b0 && fault_tile_previous[t])
          fault_fall_cycle[t] = bench_cycle;
      end
      fault_tile_previous = fault_tile;
    end else begin
      fault_tile_previous = '0;
    end
    if (timeline_on && rst_n) begin
      if (fill_valid && fill_ready && !offer_is_dummy && !fill_abandon)
        beat_timeline.push_back({bench_cycle, fill_dest, fill_kind, fill_data});
      if (drain_valid && drain_ready)
        row_timeline.push_back({bench_cycle, drain_tile, drain_row, drain_last});
      if (!drain_ready)
        drain_held_timeline.push_back(bench_cycle);
      for (int t = 0; t < TILES; t++)
        if (fault_replay[t])
          replay_timeline[t].push_back(bench_cycle);
    end
  end

  function automatic void timeline_clear();
    beat_timeline.delete();
    row_timeline.delete();
    drain_held_timeline.delete();
    for (int t = 0; t < TILES; t++)
      replay_timeline[t].delete();
  endfunction

  // A plusarg that spoils the timing one check aims at, to see that check fail.
  string perturb = "";

  function automatic bit perturbed(string name);
    return perturb == name;
  endfunction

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
    if (!presetn)
      crossing_accesses = 0;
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
    if (!error && addr[11:2] > 10'd1)
      crossing_accesses++;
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

  // Snapshots are taken until tile 0 has committed at least tile0_vectors, and the first
  // one that has is read whole. write_cycle is where its PERF_SNAP write began.
  task automatic snapshot_when(longint tile0_vectors, output longint values [TILES + 1], output longint write_cycle);
    logic [31:0] value;
    int tries = 0;
    do begin
      write_cycle = cycles_since_reset;
      reg_write(A_PERF_SNAP, 32'h1);
      reg_read(A_PERF_VECTORS, value);
      values[0] = longint'(value);
      tries++;
    end while (values[0] < tile0_vectors && tries < 1000);
    if (values[0] < tile0_vectors)
      fail($sformatf("tile 0 never reached %0d committed vectors (%0d)", tile0_vectors, values[0]));
    reg_read(A_PERF_CYCLES, value);
    values[TILES] = longint'(value);
    if (longint'(value) > cycles_since_reset + 2 || longint'(value) + 8 < write_cycle)
      fail($sformatf("PERF_CYCLES %0d outside the snapshot write (%0d to %0d cycles since reset)", value,
                     write_cycle, cycles_since_reset));
    for (int t = 1; t < TILES; t++) begin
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
      model.cleared[t] = 1'b0;
      last_pass_drained[t] = -1;
      drain_pointer[t] = -1;
      drained_order[t] = -1;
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
    timeline_clear();
    timeline_on = 1'b1;
    if (perturbed(name) && name == "short_04")
      drain_ready_pct = 30;
    for (int i = 0; i < 16384; i++) begin
      logic [159:0] op = case_program[i];
      if (op[159:156] == OP_END)
        break;
      case (op[159:156])
        OP_FILL:
          if (perturbed(name) && name == "short_01" && op[139:138] == KIND_DESC && op[0] && op[64]) begin
            model.put(op[147:140], KIND_DESC, op[137:128], {64'h0, op[63:0]}, 1'b0);
            model.put_spacers(20);
            model.put(op[147:140], KIND_DESC, op[137:128], {64'h0, op[127:64]}, op[148]);
          end else begin
            model.put(op[147:140], op[139:138], op[137:128], op[127:0], op[148]);
          end
        OP_WAIT: begin
          wait_fill_empty();
          clk_cycles(int'(op[31:0]));
        end
        OP_DRAIN_READY: begin
          wait_fill_empty();
          drain_ready_pct = int'(op[7:0]);
          if (perturbed(name) && name == "short_02" && drain_ready_pct == 0)
            drain_ready_pct = 100;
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
    timeline_on = 1'b0;
    drain_ready_pct = 100;
    check_case_timing(name);
  endtask

  // CASE TIMING
  // Each protocol-model case needs a cycle relationship inside a tile, which the bench
  // confirms from the port timeline where the ports show it.
  localparam int ROW_WAIT = 60;   // well past the commit of a pass that enters with the last pass ahead of it

  function automatic bit pass_fields(logic [63:0] word, output int base, output int length, output bit first,
                                     output bit last);
    base = int'(word[28:22]);
    length = int'(word[16:10]) + 1;
    first = word[29];
    last = word[30];
    return word[0];
  endfunction

  function automatic longint first_row_after(int t, int row, longint from);
    foreach (row_timeline[i])
      if (row_timeline[i].cycle > from && row_timeline[i].tile == 3'(t) && row_timeline[i].row == 7'(row))
        return row_timeline[i].cycle;
    return -1;
  endfunction

  function automatic int held_cycles(longint from, longint to);
    int count = 0;
    foreach (drain_held_timeline[i])
      if (drain_held_timeline[i] >= from && drain_held_timeline[i] <= to)
        count++;
    return count;
  endfunction

  // A row waited in its tile for ROW_WAIT cycles after beat_cycle if the drain port took
  // nothing in that time and at least five rows of the tile left ahead of it afterwards:
  // rows of a tile leave in the order the tile drains them, and only five can wait in the
  // cluster's buffer, so the row had not left the tile when the hold ended.
  function automatic bit row_waited(int t, int row, longint beat_cycle, output int held, output int ahead);
    longint drained = first_row_after(t, row, beat_cycle);
    held = held_cycles(beat_cycle, beat_cycle + ROW_WAIT);
    ahead = 0;
    foreach (row_timeline[i])
      if (row_timeline[i].cycle > beat_cycle && row_timeline[i].cycle < drained && row_timeline[i].tile == 3'(t))
        ahead++;
    return drained > 0 && held == ROW_WAIT + 1 && ahead >= 5;
  endfunction

  function automatic void check_case_timing(string name);
    int tiles [2];
    if (name == "short_01")
      tiles = '{1, 4};
    else if (name == "short_02")
      tiles = '{2, 6};
    else if (name == "short_04")
      tiles = '{0, 7};
    else
      return;
    foreach (tiles[k]) begin
      int t = tiles[k];
      int found = 0;
      int reached = 0;
      foreach (beat_timeline[i]) begin
        taken_beat_t b = beat_timeline[i];
        int low_base, low_length, high_base, high_length;
        bit low_first, low_last, high_first, high_last;
        bit low_valid = pass_fields(b.data[63:0], low_base, low_length, low_first, low_last);
        bit high_valid = pass_fields(b.data[127:64], high_base, high_length, high_first, high_last);
        if (b.dest != 8'(1 << t) || b.kind != KIND_DESC || !low_valid || !high_valid || low_base != high_base)
          continue;

        // short_01: the last pass on the adding pass's row follows it at once, and the
        // adding pass replays between that beat and the row's only drain
        if (name == "short_01" && !low_first && !low_last && !high_first && high_last && low_length == 1
            && high_length == 1) begin
          longint replayed = -1;
          longint drained = first_row_after(t, low_base, b.cycle);
          found++;
          foreach (replay_timeline[t][j])
            if (replayed < 0 && replay_timeline[t][j] > b.cycle)
              replayed = replay_timeline[t][j];
          if (replayed > 0 && drained > replayed)
            reached++;
          else
            fail($sformatf("short_01: tile %0d replay at cycle %0d, row %0d drained at %0d, after the beat at %0d", t,
                           replayed, low_base, drained, b.cycle));
        end

        // short_02: the pass behind a last pass on its row is ready while the row waits
        // in the tile to drain, for longer than that pass needs to write the row
        if (name == "short_02" && low_first && low_last && low_length == 1 && !high_last) begin
          int held;
          int ahead;
          found++;
          if (row_waited(t, low_base, b.cycle, held, ahead))
            reached++;
          else
            $display("short_02: tile %0d row %0d: drain port held %0d of %0d cycles after the beat, %0d rows of the tile drained ahead of it",
                     t, low_base, held, ROW_WAIT + 1, ahead);
        end

        // short_04: nothing holds the drain of a last pass's rows but their commit, so the
        // drain takes the first free read slot after it
        if (name == "short_04" && low_first && !low_last && !high_first && high_last && low_length == high_length) begin
          longint drained = first_row_after(t, high_base + high_length - 1, b.cycle);
          found++;
          if (drained > 0 && held_cycles(b.cycle, drained) == 0)
            reached++;
          else
            fail($sformatf("short_04: tile %0d row %0d: the drain port was held %0d cycles between the beat at %0d and its drain at %0d",
                           t, high_base, held_cycles(b.cycle, drained), b.cycle, drained));
        end
      end
      $display("%s: tile %0d reached the case's timing in %0d of %0d descriptor beats", name, t, reached, found);
      if (found == 0)
        fail($sformatf("%s: no descriptor beat to tile %0d has the case's pair of passes", name, t));
      else if (name == "short_02" && reached == 0)
        fail($sformatf("short_02: no row of tile %0d waited in the tile while the pass behind its last pass was ready, so the second write never met a row waiting to drain",
                       t));
    end
  endfunction

  // TEST: WORKLOAD
  localparam int PASS_VECTORS = 128;
  longint refill_cycles [$];

  task automatic record_refills();
    foreach (model.stream_markers[k]) begin
      while (fill_taken <= model.stream_markers[k])
        @(posedge clk);
      refill_cycles.push_back(cycles_since_reset);
    end
  endtask

  function automatic string stream_position(longint vectors);
    return $sformatf("pass %0d vector %0d", vectors / PASS_VECTORS, vectors % PASS_VECTORS);
  endfunction

  function automatic string lost_cycles(longint from_values [TILES + 1], longint to_values [TILES + 1]);
    string line = $sformatf("cycles %0d to %0d, cycles lost by tiles 0 to 7:", from_values[TILES], to_values[TILES]);
    for (int t = 0; t < TILES; t++)
      line = {line, $sformatf(" %0d", (to_values[TILES] - from_values[TILES]) - (to_values[t] - from_values[t]))};
    return line;
  endfunction

  // ISSUE RATE ACROSS PASS SWITCHES
  // Passes of 32 vectors alternate between bank 0 words 0 to 127 and bank 1 words 128
  // to 255, and bank 0 words 128 and up are never written. Between two snapshots taken
  // inside the stream every tile must commit one vector a cycle. The last eight passes
  // release every word, so that the banks can be filled again. The passes use rows 96
  // to 127, so that the drain ends on row 127 and the next scan starts at row 0 as it
  // does after reset.
  localparam int RATE_PASSES = 40;
  localparam int RATE_VECTORS = 32;

  function automatic logic [63:0] rate_desc(int j);
    return desc(1'(j % 2), 128 * (j % 2) + RATE_VECTORS * (j / 2 % 4), RATE_VECTORS, j % 4, 96, j == 0,
                j == RATE_PASSES - 1, j >= RATE_PASSES - 8);
  endfunction

  task automatic check_issue_rate();
    longint base [TILES];
    longint first [TILES + 1];
    longint second [TILES + 1];
    longint write_cycle;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 4; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, 128);
    model.put_acts(8'hFF, 1'b1, 128, 128);
    wait_fill_empty();
    clk_cycles(64);

    for (int t = 0; t < TILES; t++)
      base[t] = model.committed[t];
    for (int j = 0; j < RATE_PASSES; j += 2)
      model.put_desc(8'hFF, rate_desc(j), rate_desc(j + 1));
    snapshot_when(base[0] + 2 * RATE_VECTORS, first, write_cycle);
    snapshot_when(0, second, write_cycle);
    for (int t = 0; t < TILES; t++) begin
      longint from = first[t] - base[t];
      longint to = second[t] - base[t];
      if (from < RATE_VECTORS || to > RATE_VECTORS * (RATE_PASSES - 1))
        fail($sformatf("bench setup: tile %0d's snapshots at vectors %0d and %0d are not inside the stream", t,
                       from, to));
      else if (second[t] - first[t] != second[TILES] - first[TILES])
        fail($sformatf("tile %0d committed %0d vectors in %0d cycles of %0d-vector passes, one a cycle required", t,
                       second[t] - first[t], second[TILES] - first[TILES], RATE_VECTORS));
    end
    $display("issue rate: vectors %0d to %0d of tile 0 in %0d cycles", first[0] - base[0], second[0] - base[0],
             second[TILES] - first[TILES]);
    wait_idle();
  endtask

  task automatic test_workload();
    int aligned = 14;
    int passes;
    longint base [TILES];
    longint add_start [TILES + 1];
    longint add_end [TILES + 1];
    longint point [TILES + 1];
    longint previous [TILES + 1];
    longint out_start [TILES + 1];
    longint out_end [TILES + 1];
    longint window_to;
    longint start_write;
    longint end_write;
    longint point_write;
    longint readout;
    longint lead;
    longint drained_before;
    longint drained_inside;
    longint first_low;
    longint first_high;
    longint last_low;
    longint last_high;
    longint vectors;
    longint tile_min;
    real macs;
    real tile_macs;
    real output_macs;

    check_issue_rate();
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, BANK_WORDS);
    model.put_acts(8'hFF, 1'b1, 0, BANK_WORDS);
    wait_fill_empty();

    // The port takes the last set-up beats before the tiles have written them. A tile
    // still writing would take pass 0's descriptor late and stay a cycle behind the
    // broadcast, so the set-up is left to land first.
    clk_cycles(64);

    // Tile t ends its first output tile with pass ALIGNED - 1 + t and then starts one
    // every eight passes. The adding window is placed by the commit counts, so that it
    // holds only vectors of passes 1 to ALIGNED - 2, which add on every tile.
    void'($value$plusargs("aligned=%d", aligned));
    passes = aligned + 22;
    for (int t = 0; t < TILES; t++)
      base[t] = model.committed[t];
    model.put_stream(passes, PASS_VECTORS, aligned, 8);
    fork
      record_refills();
    join_none

    window_to = PASS_VECTORS * (aligned - 1);
    drained_before = rows_drained;
    snapshot_when(base[0] + PASS_VECTORS + 16, add_start, start_write);
    readout = cycles_since_reset - start_write;
    lead = 0;
    for (int t = 0; t < TILES; t++)
      if (add_start[t] - base[t] > lead)
        lead = add_start[t] - base[t];

    // A tile commits at most one vector a cycle, and the write's latency varies by up to
    // one pclk cycle, so a snapshot written by end_write leaves every tile short of window_to.
    end_write = start_write + (window_to - lead) - 64;
    previous = add_start;
    while (cycles_since_reset + readout + 16 < end_write) begin
      snapshot_when(0, point, point_write);
      $display("adding window %s", lost_cycles(previous, point));
      previous = point;
    end
    while (cycles_since_reset < end_write)
      @(posedge clk);
    drained_inside = rows_drained - drained_before;
    snapshot_when(0, add_end, point_write);
    $display("adding window %s", lost_cycles(previous, add_end));

    first_low = -1;
    last_low = -1;
    first_high = 0;
    last_high = 0;
    for (int t = 0; t < TILES; t++) begin
      longint first = add_start[t] - base[t];
      longint last = add_end[t] - base[t];
      if (first <= PASS_VECTORS)
        fail($sformatf("tile %0d: adding window starts at %s, ahead of pass 1's first commit", t,
                       stream_position(first)));
      if (last > window_to)
        fail($sformatf("tile %0d: adding window ends at %s, past pass %0d", t, stream_position(last), aligned - 2));
      if (first_low < 0 || first < first_low)
        first_low = first;
      if (last_low < 0 || last < last_low)
        last_low = last;
      if (first > first_high)
        first_high = first;
      if (last > last_high)
        last_high = last;
    end
    if (add_end[TILES] - add_start[TILES] < 8 * PASS_VECTORS)
      fail($sformatf("adding window of %0d cycles is shorter than eight passes", add_end[TILES] - add_start[TILES]));
    if (drained_inside != 0)
      fail($sformatf("%0d rows drained inside the adding window", drained_inside));
    $display("adding window from cycle %0d (tiles at %s to %s) to cycle %0d (tiles at %s to %s)", add_start[TILES],
             stream_position(first_low), stream_position(first_high), add_end[TILES], stream_position(last_low),
             stream_position(last_high));

    wait_marker(model.stream_markers[aligned + 8]);
    snapshot(out_start);
    wait_marker(model.stream_markers[aligned + 16]);
    if (fill_taken > model.stream_markers[aligned + 17])
      fail($sformatf("output-tile window overran pass %0d", aligned + 16));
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
      string line = $sformatf("cycles between the refills of passes 0 to %0d (one pass apart):",
                              refill_cycles.size() - 1);
      for (int k = 1; k < refill_cycles.size(); k++)
        line = {line, $sformatf(" %0d", refill_cycles[k] - refill_cycles[k - 1])};
      $display("%s", line);
    end
    check_quiet();
    $display("FIGURE cycles %0d", cycles_since_reset);
  endtask

  // TEST: STAGGERED OUTPUT TILES
  // Tile t starts an output tile of eight 128-vector passes at pass STAGGER_FROM + t and
  // every eight passes after, so most passes need three descriptor beats (the tile that
  // starts, the tile that ends and the rest). Snapshots are taken one after the other
  // through the stream. For each tile and each of its output tiles, the first and the
  // last snapshot that find it between vector 16 of its first adding pass and the end of
  // its last pass give an adding window, and the tile's rate is taken over its windows.
  // The cluster figure is the sum of the tiles' rates. With reuse 2 every activation
  // vector serves two passes, with reuse 1 none. Each pass's descriptor beats go in the
  // order of their groups' lowest tiles, or with shuffle set in random order.
  localparam int STAGGER_FROM = 4;
  localparam int STAGGER_TILES = 5;     // output tiles measured on each tile

  task automatic test_stagger(int reuse, bit shuffle = 1'b0);
    int passes = STAGGER_FROM + 8 * (STAGGER_TILES + 1);
    longint base [TILES];
    longint snap_cycle [$];
    longint snap_vectors [TILES][$];
    longint values [TILES + 1];
    longint beats_before;
    bit streaming = 1'b1;
    real macs = 0.0;
    real slowest = -1.0;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, BANK_WORDS);
    model.put_acts(8'hFF, 1'b1, 0, BANK_WORDS);
    wait_fill_empty();
    clk_cycles(64);

    for (int t = 0; t < TILES; t++)
      base[t] = model.committed[t];
    beats_before = model.fill_pushed;
    model.put_stream(passes, PASS_VECTORS, STAGGER_FROM, 8, 8, reuse, 1'b0, shuffle);
    $display("staggered stream, reuse %0d%s: %0d passes in %0d beats", reuse, shuffle ? ", descriptor beats shuffled" : "",
             passes, model.fill_pushed - beats_before);
    while (streaming) begin
      snapshot(values);
      snap_cycle.push_back(values[TILES]);
      streaming = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        snap_vectors[t].push_back(values[t] - base[t]);
        if (values[t] - base[t] < longint'(PASS_VECTORS) * longint'(passes - 1))
          streaming = 1'b1;
      end
    end

    for (int t = 0; t < TILES; t++) begin
      longint vectors = 0;
      longint cycles = 0;
      int windows = 0;
      real rate;
      for (int k = 0; k < (perturbed("stagger") ? 1 : STAGGER_TILES); k++) begin
        int first_pass = STAGGER_FROM + t + 8 * k;
        longint from = longint'(PASS_VECTORS) * (first_pass + 1) + 16;
        longint to = longint'(PASS_VECTORS) * (first_pass + 8) - 1;
        int a = -1;
        int b = -1;
        foreach (snap_cycle[i])
          if (snap_vectors[t][i] >= from && snap_vectors[t][i] <= to) begin
            if (a < 0)
              a = i;
            b = i;
          end
        if (a >= 0 && b > a) begin
          vectors += snap_vectors[t][b] - snap_vectors[t][a];
          cycles += snap_cycle[b] - snap_cycle[a];
          windows++;
        end
      end
      if (windows < 2 || cycles < 900) begin
        fail($sformatf("bench setup: tile %0d has %0d adding windows of %0d cycles in all", t, windows, cycles));
        continue;
      end
      rate = 32.0 * real'(vectors) / real'(cycles);
      macs += rate;
      if (slowest < 0.0 || rate < slowest)
        slowest = rate;
      $display("tile %0d: %0d vectors in %0d cycles of %0d adding windows, %0d cycles lost, %0.2f MACs a cycle", t,
               vectors, cycles, windows, cycles - vectors, rate);
    end
    $display("FIGURE stagger_macs_per_cycle %0.2f", macs);
    $display("FIGURE stagger_tile_macs_per_cycle %0.2f", slowest);
    if (macs < 256.0)
      fail($sformatf("staggered stream with reuse %0d: %0.2f MACs a cycle over adding passes, 256 required", reuse, macs));
    if (slowest < 32.0)
      fail($sformatf("staggered stream with reuse %0d: slowest tile %0.2f MACs a cycle over adding passes, 32 required", reuse,
                     slowest));
    wait_idle();
    check_quiet();
  endtask

  // TEST: FIRST PASS BEHIND A LAST PASS
  // Tile 0 alone runs output tiles of four 64-vector passes, all on rows 0 to 63, on
  // activations that stay in the banks, so each first pass follows the last pass of the
  // output tile before on the same rows. With the drain port free, every last-pass row
  // leaves at its commit and the tile keeps one vector a cycle across output tiles. With
  // drain_ready at 1 in ten cycles the credits run out, rows wait for read slots, and the
  // first passes follow the drain, so the tile must fall behind.
  localparam int BEHIND_PASSES = 4;
  localparam int BEHIND_OUTPUT_TILES = 6;

  task automatic behind_rate(int ready_pct, output real rate);
    longint vectors = 64 * BEHIND_PASSES;
    longint base = model.committed[0];
    longint start_values [TILES + 1];
    longint end_values [TILES + 1];
    longint write_cycle;
    drain_ready_pct = ready_pct;
    for (int k = 0; k < BEHIND_OUTPUT_TILES; k++)
      for (int j = 0; j < BEHIND_PASSES; j += 2)
        model.put_desc(8'h01, desc(1'b0, 64 * j, 64, j, 0, j == 0, 1'b0, 1'b0),
                       desc(1'b1, 64 * j, 64, j + 1, 0, 1'b0, j + 1 == BEHIND_PASSES - 1, 1'b0));
    snapshot_when(base + vectors + 16, start_values, write_cycle);
    snapshot_when(base + vectors * (BEHIND_OUTPUT_TILES - 1) + 16, end_values, write_cycle);
    if (end_values[0] - base >= vectors * BEHIND_OUTPUT_TILES)
      fail($sformatf("bench setup: tile 0 ended its stream before the last snapshot (%0d vectors)",
                     end_values[0] - base));
    rate = 32.0 * real'(end_values[0] - start_values[0]) / real'(end_values[TILES] - start_values[TILES]);
    $display("drain_ready at %0d%%: tile 0 committed %0d vectors in %0d cycles across output tiles, %0.2f MACs a cycle",
             ready_pct, end_values[0] - start_values[0], end_values[TILES] - start_values[TILES], rate);
    wait_idle();
    drain_ready_pct = 100;
  endtask

  task automatic test_first_behind_last();
    real rate_free;
    real rate_slow;
    for (int s = 0; s < BEHIND_PASSES; s++)
      model.put_weights(0, s);
    model.put_acts(8'h01, 1'b0, 0, BANK_WORDS);
    model.put_acts(8'h01, 1'b1, 0, BANK_WORDS);
    wait_idle();
    behind_rate(100, rate_free);
    behind_rate(10, rate_slow);
    $display("FIGURE first_behind_last_macs_per_cycle %0.2f", rate_free);
    $display("FIGURE first_behind_last_slow_drain_macs_per_cycle %0.2f", rate_slow);
    if (rate_free < 32.0)
      fail($sformatf("first pass behind a last pass on the same rows: %0.2f MACs a cycle with the drain port free, 32 required",
                     rate_free));
    if (rate_slow >= 32.0)
      fail($sformatf("first pass behind a last pass kept %0.2f MACs a cycle with drain_ready at 1 in 10 cycles", rate_slow));
    check_quiet();
  endtask

  // TEST: LATENCY
  task automatic latency_pass(output int worst);
    logic [31:0] value;
    worst = 0;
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
  endtask

  task automatic test_latency();
    int worst;
    int worst_after_reset;
    latency_pass(worst);
    check_quiet();

    // The pass after a reset issues from the same queue slot as the pass measured
    // before it, and its latency must be measured all the same.
    scenario_reset();
    latency_pass(worst_after_reset);
    if (worst_after_reset > worst)
      worst = worst_after_reset;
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
    model.put(8'hFF, KIND_RESTART, 10'h155, {random_word(), random_word()});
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
    forwarding_gaps();
    check_quiet();
  endtask

  // FORWARDING DISTANCES SEEN AT THE PORTS
  // The stream of short_03 with its second adding pass made the last one, so that the row
  // drains once after the pass that holds both adding passes and once after the second of
  // them. The first adding vector issues as soon as the first drain has read the row, so
  // the cycles between the two drains are a constant plus the gap between the adding
  // vectors. With few empty beats the second vector follows the first at once, and more
  // empty beats must move it by one, two and three idle cycles as well.
  task automatic forwarding_gaps();
    int t = 3;
    int row = 90;
    int offset = perturbed("forwarding") ? 40 : 0;
    longint between [30];
    longint shortest = -1;
    int seen [1:4] = '{0, 0, 0, 0};
    string line = "cycles between the two drains of the row, for 0 to 29 empty beats:";
    for (int s = 12; s < 15; s++)
      model.put_weights(t, s);
    model.put_acts(8'(1 << t), 1'b0, 220, 2);
    model.put_acts(8'(1 << t), 1'b1, 220, 2);
    wait_idle();
    for (int k = 0; k < 30; k++) begin
      longint first_drain;
      longint second_drain;
      timeline_clear();
      timeline_on = 1'b1;
      model.put_desc(8'(1 << t), desc(1'b0, 220, 1, 12, row, 1'b1, 1'b1, 1'b0), desc(1'b1, 220, 1, 13, row, 1'b0, 1'b0, 1'b0));
      model.put_spacers(k + offset);
      model.put_desc(8'(1 << t), desc(1'b1, 221, 1, 14, row, 1'b0, 1'b1, 1'b0));
      wait_idle();
      timeline_on = 1'b0;
      first_drain = first_row_after(t, row, 0);
      second_drain = first_row_after(t, row, first_drain);
      if (first_drain < 0 || second_drain < 0) begin
        fail($sformatf("forwarding, %0d empty beats: row %0d of tile %0d did not drain twice", k, row, t));
        return;
      end
      between[k] = second_drain - first_drain;
      if (shortest < 0 || between[k] < shortest)
        shortest = between[k];
      line = {line, $sformatf(" %0d", between[k])};
    end
    $display("%s", line);

    // While the drains stay the same distance apart, the second adding vector is not held
    // by its own descriptor, so it issues in the cycle after the first.
    if (between[0] != shortest || between[1] != shortest)
      fail("forwarding: the first two tries differ, so the second adding vector was not seen to follow the first at once");
    for (int k = 1; k < 30; k++)
      if (between[k] < between[k - 1] || between[k] > between[k - 1] + 1)
        fail($sformatf("forwarding: one more empty beat moved the second drain by %0d cycles", between[k] - between[k - 1]));
    for (int k = 0; k < 30; k++)
      if (between[k] - shortest < 4)
        seen[int'(between[k] - shortest) + 1]++;
    $display("forwarding: adding vectors 0, 1, 2 and 3 idle cycles apart in %0d, %0d, %0d and %0d tries", seen[1], seen[2],
             seen[3], seen[4]);
    for (int gap = 1; gap <= 4; gap++)
      if (seen[gap] == 0)
        fail($sformatf("forwarding: no try put %0d idle cycles between the two adding vectors", gap - 1));
  endtask

  task automatic check_replays(int t, int replays, int uncorrectable, int pulses_before);
    reg_check(A_REPLAYS + 12'(4 * t), 32'(replays) | 32'(uncorrectable) << 16, 32'h00FF_FFFF,
              $sformatf("REPLAYS[%0d]", t));
    if (replay_pulses[t] - pulses_before != replays)
      fail($sformatf("tile %0d: %0d replay pulses on fault_replay, REPLAYS says %0d", t,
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
      model.tile_faulted(t);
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
  // it. Every try that replays must show exactly one replay in REPLAYS and one
  // fault_correctable pulse, and both rows must drain once with the right sums. The case
  // needs the flip on the second vector while the first is one stage ahead. A replayed
  // vector commits no earlier than 18 cycles after the replay starts, so a first row that
  // drains sooner after the replay pulse committed before it, and the flip took the
  // second vector, the only one behind it.
  task automatic last_pass_replays(int t);
    int replayed = 0;
    int second_vector = 0;
    int last_length = perturbed("last_pass") ? 1 : 2;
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
      timeline_clear();
      timeline_on = 1'b1;
      @(negedge pclk);
      fork
        begin
          repeat (6) @(posedge pclk);
          inject(MODE_ONCE, t, TARGET_SUM, 3, 0, 12);
        end
        begin
          clk_cycles(48 - delay);
          model.put_desc(8'(1 << t), desc(1'b0, word, last_length, 7, base, 1'b0, 1'b1, 1'b0));
        end
      join
      wait_idle();
      timeline_on = 1'b0;
      if (replay_pulses[t] == pulses_before) begin
        inject(MODE_OFF, t, TARGET_SUM);
        check_replays(t, 0, 0, pulses_before);
      end else begin
        longint drained = first_row_after(t, base, 0);
        check_replays(t, 1, 0, pulses_before);
        clear_fault_records(t);
        replayed++;
        if (replay_timeline[t].size() == 1 && drained > 0 && drained < replay_timeline[t][0] + 18) begin
          second_vector++;
          $display("last pass try %0d: row %0d drained %0d cycles after the replay pulse, so the flip took the second vector",
                   delay, base, drained - replay_timeline[t][0]);
        end
      end
    end
    $display("FIGURE last_pass_tries_with_replay %0d", replayed);
    $display("FIGURE last_pass_second_vector_tries %0d", second_vector);
    if (replayed == 0)
      fail($sformatf("tile %0d: no try of the last pass replayed", t));
    if (second_vector == 0)
      fail($sformatf("tile %0d: no try put the flip on the second vector of the last pass while the first committed", t));
  endtask

  // TEST: SIMULTANEOUS MISMATCHES
  // The stalled pass's last vector v meets a once weight flip and a persistent adder flip,
  // and the next pass waits behind it. The flip is in both array banks, so v fails in the
  // array first; the replay reloads both passes' sets, and the adder then fails v again
  // on every replay until the flip is switched off. The run judges the drained sums and
  // the replay counts. An adder verdict on v joining a replay that the vector behind it
  // started a cycle earlier cannot be set up from the ports: the INJECT write that arms
  // the adder flip replaces the weight setting, a weight flip that lands between v and
  // the vector behind it leaves v already past PE (r, c) before the next write can arm the
  // adder, and a replay clears a flip from both banks.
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
  // adder injection on, and pass B follows. v fails in the array and then in the adder
  // on each replay while B waits behind it. The run checks that both passes add to rows
  // written before and drain with the right sums, so a vector committed twice shows
  // there, and that REPLAYS matches the fault_correctable pulses.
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

  // Clears a tile's fault and waits for the clear in STATUS, before its restart beat is sent.
  task automatic clear_fault(int t, int polls_allowed = 50);
    logic [31:0] value;
    int polls = 0;
    reg_write(A_FAULT_CLEAR, 32'h1 << t);
    do begin
      reg_read(A_STATUS, value);
      polls++;
    end while (value[t] && polls < polls_allowed);
    if (value[t])
      fail($sformatf("STATUS %h: tile %0d still uncorrectable after FAULT_CLEAR and %0d reads", value, t, polls));
    model.tile_cleared(t);
  endtask

  // Brings a tile back after an uncorrectable fault and checks that it computes again.
  task automatic recover_tile(int t);
    logic [31:0] value;
    inject(MODE_OFF, t, TARGET_SUM);
    clear_fault(t);
    if (fault_uncorrectable || fault_tile != 8'h00)
      fail($sformatf("fault outputs still set after FAULT_CLEAR of tile %0d", t));
    reg_check(A_STATUS, 32'h0, 32'h0000_00FF, "STATUS after FAULT_CLEAR");
    reg_check(A_FAULT_CLEAR, 32'h0, 32'hFFFF_FFFF, "FAULT_CLEAR reads 0");

    // The dropped passes committed an unknown number of vectors, so the count restarts from the register.
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    model.committed[t] = longint'(value);
    model.put_restart(8'(1 << t));
    if (model.dropping[t])
      fail($sformatf("bench model: tile %0d still drops beats after its restart beat", t));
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
      fail($sformatf("tile %0d still busy after dropping its work", t));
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
    model.tile_faulted(5);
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
    model.tile_faulted(1);
    reg_write(A_CONFIG, 32'h3);
    recover_tile(1);

    // FAULT_CLEAR as soon as fault_tile rises
    reg_write(A_CONFIG, 32'h0);
    for (int delay = 0; delay < 8; delay++)
      clear_at_fault(4, delay);
    reg_write(A_CONFIG, 32'h3);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // FAULT_CLEAR BEFORE THE PIPELINE HAS EMPTIED
  // The write starts at the first pclk edge after fault_tile rises, so it may reach the
  // tile while the aborted vectors are still in flight. The clear must then wait for the
  // pipeline, not be lost. Each try sends the descriptor one clk cycle later against
  // pclk, so that the eight tries meet the abort at every phase of the crossing.
  task automatic clear_at_fault(int t, int delay);
    int cycles = 0;
    int start = 64 + 4 * delay;
    logic [31:0] value;
    model.put_weights(t, 2);
    model.put_acts(8'(1 << t), 1'b1, start, 4);
    wait_fill_empty();
    inject(MODE_ONCE, t, TARGET_ADDER, 2, 0, 17);
    model.lenient[t] = 1'b1;
    @(negedge pclk);
    clk_cycles(delay);
    model.put_desc(8'(1 << t), desc(1'b1, start, 4, 2, 0, 1'b1, 1'b1, 1'b0));
    while (!fault_tile[t] && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!fault_tile[t]) begin
      fail($sformatf("tile %0d never reported an uncorrectable fault (try %0d)", t, delay));
      return;
    end
    model.tile_faulted(t);
    clear_fault(t);

    // restart with the commit count taken from the register
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    model.committed[t] = longint'(value);
    model.put_restart(8'(1 << t));
  endtask

  // TEST: FAULT_CLEAR WHILE THE ABORTED WORK IS IN FLIGHT
  // Tile 6 aborts on the first vector of a 64-vector pass (limit 0, one adder flip), so
  // the vectors behind it are still in the pipeline, and tiles 0 and 7 run the same pass
  // beside it. The FAULT_CLEAR write starts at a fixed pclk edge and the descriptor one
  // cycle later on each try, so the clear reaches the tile at every point from before the
  // abort to after the pipeline has emptied. A clear that waits for the pipeline ends the
  // fault a fixed number of cycles after fault_tile rose, whenever its write started; a
  // later one ends it a fixed number of cycles after its write. Two tries whose writes
  // started at least one pclk period apart, relative to the fault, and that end the fault
  // the same number of cycles after it rose, show the hold at the ports. A clear that
  // reaches the tile before the abort finds no fault and is lost, so the try writes again.
  localparam int CLEAR_TILE = 6;
  localparam int CLEAR_TRIES = 22;
  localparam int PIPELINE_EMPTY = 16;   // the last aborted vector leaves 18 cycles after its issue, two registers before fault_tile

  task automatic test_clear_in_flight();
    int t = CLEAR_TILE;
    logic [7:0] tile_mask = 8'(1 << CLEAR_TILE);
    logic [7:0] mask = tile_mask | 8'h81;
    longint start_from_fault [CLEAR_TRIES];
    longint end_from_fault [CLEAR_TRIES];
    longint end_from_write [CLEAR_TRIES];
    bit     lost [CLEAR_TRIES];
    int     plateau = -1;
    int     write_delay = -1;
    int     longest_wait = 0;
    int     held = 0;
    int     late = 0;
    int     lost_tries = 0;
    logic [31:0] value;
    for (int u = 0; u < TILES; u++)
      if (mask[u])
        model.put_weights(u, 0);
    wait_idle();
    reg_write(A_CONFIG, 32'h0);

    for (int k = 0; k < CLEAR_TRIES; k++) begin
      longint vectors_before;
      longint write_start;
      longint write_end;
      longint try_start;
      int cycles = 0;
      int polls = 0;
      model.put_acts(mask, 1'b0, 0, 64);
      wait_fill_empty();
      clk_cycles(40);
      reg_write(A_PERF_SNAP, 32'h1);
      reg_read(A_PERF_VECTORS + 12'(4 * t), value);
      vectors_before = longint'(value);
      inject(MODE_ONCE, t, TARGET_ADDER, 1, 0, 9);
      model.lenient[t] = 1'b1;
      model.tile_faulted(t);
      try_start = bench_cycle;

      @(negedge pclk);
      fork
        begin
          if (perturbed("clear_in_flight"))
            repeat (12) @(posedge pclk);
          repeat (7) @(posedge pclk);
          write_start = bench_cycle;
          reg_write(A_FAULT_CLEAR, 32'(tile_mask));
          write_end = bench_cycle;
        end
        begin
          clk_cycles(2 * k);
          model.put_desc(mask, desc(1'b0, 0, 64, 0, 64 * (k % 2), 1'b1, 1'b1, 1'b1));
        end
      join

      // the fault must rise, and fall once the pipeline is empty
      while (!(fault_rise_cycle[t] > try_start && fault_fall_cycle[t] > fault_rise_cycle[t]) && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
      if (fault_rise_cycle[t] <= try_start) begin
        fail($sformatf("clear try %0d: tile %0d never reported the abort", k, t));
        return;
      end
      lost[k] = (fault_fall_cycle[t] <= fault_rise_cycle[t]);
      if (lost[k]) begin
        reg_write(A_FAULT_CLEAR, 32'(tile_mask));
        cycles = 0;
        while (fault_fall_cycle[t] <= fault_rise_cycle[t] && cycles < 400) begin
          @(posedge clk);
          cycles++;
        end
        if (fault_fall_cycle[t] <= fault_rise_cycle[t]) begin
          fail($sformatf("clear try %0d: a FAULT_CLEAR written long after the abort did not end the fault", k));
          return;
        end
        lost_tries++;
      end
      start_from_fault[k] = write_start - fault_rise_cycle[t];
      end_from_fault[k] = fault_fall_cycle[t] - fault_rise_cycle[t];
      end_from_write[k] = fault_fall_cycle[t] - write_start;
      $display("clear try %0d: write from %0d to %0d cycles after the fault rose, fault fell %0d cycles after it rose%s",
               k, start_from_fault[k], write_end - fault_rise_cycle[t], end_from_fault[k], lost[k] ? " (first clear lost)" : "");
      if (end_from_fault[k] < PIPELINE_EMPTY)
        fail($sformatf("clear try %0d: tile %0d ended its fault %0d cycles after fault_tile rose, before its pipeline was empty",
                       k, t, end_from_fault[k]));

      // STATUS, then the aborted pass must not have committed a vector
      do begin
        reg_read(A_STATUS, value);
        polls++;
      end while (value[t] && polls < 50);
      if (value[t])
        fail($sformatf("clear try %0d: STATUS %h still shows the fault", k, value));
      model.tile_cleared(t);
      reg_write(A_PERF_SNAP, 32'h1);
      reg_read(A_PERF_VECTORS + 12'(4 * t), value);
      if (longint'(value) != vectors_before)
        fail($sformatf("clear try %0d: tile %0d committed %0d vectors of its aborted pass", k, t,
                       longint'(value) - vectors_before));
      model.committed[t] = longint'(value);
      model.put_restart(tile_mask);
      model.put_weights(t, 0);
    end

    // A clear that waited ends the fault at the plateau's cycle, and one that came after
    // the pipeline had emptied ends it later.
    for (int a = 0; a < CLEAR_TRIES; a++)
      for (int b = 0; b < CLEAR_TRIES; b++)
        if (!lost[a] && !lost[b] && end_from_fault[a] == end_from_fault[b]
            && start_from_fault[b] - start_from_fault[a] >= 8 && (plateau < 0 || end_from_fault[a] < plateau))
          plateau = int'(end_from_fault[a]);

    // A late clear ends the fault a fixed time after its write starts, and the same time
    // after a held clear's write would have ended it, so the difference is its wait.
    for (int k = 0; k < CLEAR_TRIES; k++)
      if (!lost[k] && plateau >= 0 && end_from_fault[k] > plateau) begin
        late++;
        if (write_delay < 0 || end_from_write[k] < write_delay)
          write_delay = int'(end_from_write[k]);
      end
    for (int k = 0; k < CLEAR_TRIES; k++)
      if (!lost[k] && plateau >= 0 && end_from_fault[k] == plateau) begin
        held++;
        if (plateau - (start_from_fault[k] + write_delay) > longest_wait)
          longest_wait = int'(plateau - (start_from_fault[k] + write_delay));
      end
    $display("clear tries: %0d held until the pipeline emptied (fault ends %0d cycles after it rose), %0d later (%0d cycles after the write started), %0d lost",
             held, plateau, late, write_delay, lost_tries);
    $display("FIGURE clear_longest_wait_cycles %0d", longest_wait);
    if (plateau < 0)
      fail("no two clears written at least eight cycles apart ended the fault in the same cycle, so none was seen to wait for the pipeline");
    else if (late == 0)
      fail("bench setup: no clear came after the pipeline had emptied");

    // only a clear that reaches the tile before the abort may be lost
    for (int a = 0; a < CLEAR_TRIES; a++)
      for (int b = 0; b < CLEAR_TRIES; b++)
        if (lost[a] && !lost[b] && start_from_fault[a] > start_from_fault[b])
          fail($sformatf("clear try %0d was lost although try %0d, written %0d cycles earlier against the fault, was not", a, b,
                         start_from_fault[a] - start_from_fault[b]));

    reg_write(A_CONFIG, 32'h3);
    wait_idle();
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: RESTART BEAT TAKEN BEFORE FAULT_CLEAR
  // Tile 5 has no fill credit: its drain is held, a first pass waits behind the rows of
  // the pass before, and its queue and input buffer are full. Restart beats to tiles 2
  // and 5 are then offered until one is taken at the port and waits in the fill path,
  // and tile 2's fault is cleared while it waits. That beat was taken before the clear,
  // so tile 2 must drop it, drop the pass sent after the clear, and take only the pass
  // behind the next restart beat.
  task automatic test_restart_before_clear();
    int t = 2;
    int u = 5;
    logic [7:0] pair = 8'(1 << t) | 8'(1 << u);
    int pulses_before = replay_pulses[t];
    int offered = 0;
    int early_rows = 0;
    int restart_rows = 0;
    int other_rows = 0;
    longint held_cycle = -1;
    longint clear_start;
    bit clearing;
    bit ready_seen = 1'b0;
    logic [31:0] value;
    model.put_weights(t, 0);
    for (int s = 0; s < 6; s++)
      model.put_weights(u, s);
    model.put_acts(8'(1 << t), 1'b0, 0, 4);
    model.put_acts(8'(1 << u), 1'b0, 0, 16);
    model.put_acts(8'(1 << u), 1'b1, 0, 16);
    wait_idle();

    // uncorrectable fault of tile 2
    reg_write(A_CONFIG, 32'h0);
    inject(MODE_PERSISTENT, t, TARGET_SUM, 1, 0, 4);
    model.lenient[t] = 1'b1;
    model.put_desc(8'(1 << t), desc(1'b0, 0, 4, 0, 0, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    expect_uncorrectable(t, 0, pulses_before, 1'b0);
    model.tile_faulted(t);
    inject(MODE_OFF, t, TARGET_SUM);
    reg_write(A_CONFIG, 32'h3);

    // tile 5 without fill credit
    drain_hold = 1'b1;
    model.put_desc(8'(1 << u), desc(1'b0, 0, 16, 0, 0, 1'b1, 1'b1, 1'b0));
    model.put_desc(8'(1 << u), desc(1'b0, 0, 16, 1, 0, 1'b1, 1'b1, 1'b0));
    for (int k = 0; k < 4; k++)
      model.put_desc(8'(1 << u), desc(1'b1, 4 * k, 4, 2 + k, 32 + 4 * k, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    clk_cycles(100);

    // restart beats, each 30 cycles after the last was taken, until fill_ready stays 0
    timeline_clear();
    timeline_on = 1'b1;
    while (held_cycle < 0 && offered < 12) begin
      int quiet = 0;
      model.put_restart(pair);
      offered++;
      wait_fill_empty(2000);
      for (int c = 0; c < 30; c++) begin
        @(posedge clk);
        if (!fill_ready)
          quiet++;
      end
      if (quiet == 30)
        held_cycle = beat_timeline[beat_timeline.size() - 1].cycle;
    end
    if (held_cycle < 0) begin
      fail($sformatf("bench setup: fill_ready did not stay 0 after any of %0d restart beats to tiles %0d and %0d", offered,
                     t, u));
      drain_hold = 1'b0;
      wait_idle(20000);
      return;
    end

    // FAULT_CLEAR while that beat waits
    clear_start = bench_cycle;
    clearing = 1'b1;
    fork
      begin
        clear_fault(t);
        clearing = 1'b0;
      end
      while (clearing) begin
        @(posedge clk);
        if (fill_ready)
          ready_seen = 1'b1;
      end
    join
    $display("restart beat %0d taken at cycle %0d and held; FAULT_CLEAR written from cycle %0d, seen in STATUS at %0d",
             offered, held_cycle, clear_start, bench_cycle);
    if (ready_seen)
      fail("bench setup: fill_ready rose before the clear was seen in STATUS, so the restart beat did not wait across it");
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    model.committed[t] = longint'(value);

    // a pass before the restart beat, which must be dropped, and one behind it
    model.put_weights(t, 1);
    model.put_acts(8'(1 << t), 1'b0, 100, 8);
    model.put_desc(8'(1 << t), desc(1'b0, 100, 8, 1, 100, 1'b1, 1'b1, 1'b0));
    model.put_restart(pair);
    if (model.dropping[t])
      fail("bench model: tile 2 still drops beats after its restart beat");
    model.put_weights(t, 2);
    model.put_acts(8'(1 << t), 1'b1, 110, 8);
    model.put_desc(8'(1 << t), desc(1'b1, 110, 8, 2, 110, 1'b1, 1'b1, 1'b0));
    clk_cycles(50);
    drain_hold = 1'b0;
    wait_idle(20000);
    timeline_on = 1'b0;

    foreach (row_timeline[i])
      if (row_timeline[i].tile == 3'(t)) begin
        if (row_timeline[i].row >= 100 && row_timeline[i].row <= 107)
          early_rows++;
        else if (row_timeline[i].row >= 110 && row_timeline[i].row <= 117)
          restart_rows++;
        else
          other_rows++;
      end
    $display("tile %0d drained %0d of rows 100 to 107, %0d of rows 110 to 117 and %0d others", t, early_rows,
             restart_rows, other_rows);
    if (early_rows != 0)
      fail($sformatf("tile %0d drained %0d of rows 100 to 107, whose pass came after FAULT_CLEAR and before the restart beat, so a restart beat taken before the clear restarted it; only rows 110 to 117 expected",
                     t, early_rows));
    if (restart_rows != 8 || other_rows != 0)
      fail($sformatf("tile %0d drained %0d of rows 110 to 117 and %0d other rows, rows 110 to 117 once each expected", t,
                     restart_rows, other_rows));
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: REPLAY LIMIT LOWERED DURING REPLAYS
  // A persistent flip makes the first vector of a 128-vector pass fail on every replay.
  // After some replays CONFIG is lowered below them, or presetn sends its reset value 3
  // before CONFIG is written again. The fault must come at the first failure once the
  // replays made reach the limit in force, and the bench cannot see when the new limit
  // reaches the tile, so it checks that the tile made no more replays than the limit it
  // started with.
  task automatic lowered_limit(int t, int from_limit, int after, int to_limit, bit apb_reset);
    int pulses_before = replay_pulses[t];
    int at_write;
    int cycles = 0;
    int replays;
    string how = apb_reset ? $sformatf("presetn after replay %0d, then CONFIG %0d once the replays passed it", after, to_limit)
                           : $sformatf("CONFIG %0d after replay %0d", to_limit, after);
    logic [31:0] value;
    reg_write(A_CONFIG, 32'(from_limit));
    inject(MODE_PERSISTENT, t, TARGET_SUM, 1, 0, 9);
    model.lenient[t] = 1'b1;
    model.put_desc(8'(1 << t), desc(1'b0, 0, 128, 0, 0, 1'b1, 1'b1, 1'b0));
    wait_replays(t, pulses_before + after);
    // After presetn, CONFIG is written again once the replays have passed it, unless the fault comes first.
    if (apb_reset) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (6) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      while (!fault_tile[t] && replay_pulses[t] - pulses_before <= to_limit && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      cycles = 0;
    end
    reg_write(A_CONFIG, 32'(to_limit));
    at_write = replay_pulses[t] - pulses_before;
    while (!fault_tile[t] && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!fault_tile[t]) begin
      fail($sformatf("tile %0d never reported an uncorrectable fault under a persistent flip", t));
      return;
    end
    model.tile_faulted(t);
    clk_cycles(20);
    reg_read(A_REPLAYS + 12'(4 * t), value);
    replays = int'(value[15:0]);
    $display("limit %0d, %s: %0d replays when the write ended, %0d in all", from_limit, how, at_write, replays);
    if (value[23:16] != 8'd1)
      fail($sformatf("REPLAYS[%0d] %h: one uncorrectable fault expected", t, value));
    if (replays != replay_pulses[t] - pulses_before)
      fail($sformatf("tile %0d: REPLAYS %0d, %0d pulses on fault_replay", t, replays, replay_pulses[t] - pulses_before));
    if (replays > from_limit)
      fail($sformatf("tile %0d: limit %0d, %s: %0d replays before the uncorrectable fault, at most %0d expected", t,
                     from_limit, how, replays, from_limit));

    inject(MODE_OFF, t, TARGET_SUM);
    clear_fault(t);
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    model.committed[t] = longint'(value);
    model.put_restart(8'(1 << t));
    reg_write(A_CONFIG, 32'h3);
  endtask

  task automatic test_replay_limit_lowered();
    for (int t = 3; t <= 5; t++) begin
      model.put_weights(t, 0);
      model.put_acts(8'(1 << t), 1'b0, 0, 128);
    end
    wait_idle();
    lowered_limit(3, 12, 6, 2, 1'b0);
    lowered_limit(4, 8, 5, 5, 1'b0);
    lowered_limit(5, 6, 3, 6, 1'b1);
    wait_idle();
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: ONCE WEIGHT FLIP WRITTEN TO AN IDLE TILE
  // The flip must land in the weight that the next vector through PE (row, col) uses, so
  // the pass sent 50 cycles after the write replays exactly once and drains the right
  // sums. Tile 3 has run a pass before, the other two have not.
  task automatic test_inject_weight_idle();
    int settings [3][4] = '{'{0, 0, 0, 0}, '{3, 2, 5, 7}, '{7, 3, 7, 3}};    // tile, col, row, bit
    logic [31:0] value;
    for (int i = 0; i < 3; i++) begin
      model.put_weights(settings[i][0], 0);
      model.put_weights(settings[i][0], 1);
      model.put_acts(8'(1 << settings[i][0]), 1'b0, 0, 32);
    end
    model.put_desc(8'h08, desc(1'b0, 0, 32, 1, 64, 1'b1, 1'b1, 1'b0));
    wait_idle();

    for (int i = 0; i < 3; i++) begin
      int t = settings[i][0];
      int pulses_before = replay_pulses[t];
      inject(MODE_ONCE, t, TARGET_WEIGHT, settings[i][1], settings[i][2], settings[i][3]);
      clk_cycles(50);
      model.put_desc(8'(1 << t), desc(1'b0, 0, 32, 0, 0, 1'b1, 1'b1, 1'b0));
      wait_idle(20000);
      reg_read(A_REPLAYS + 12'(4 * t), value);
      $display("tile %0d, once flip of weight (%0d, %0d) bit %0d: %0d replay pulses, REPLAYS %h", t, settings[i][2],
               settings[i][1], settings[i][3], replay_pulses[t] - pulses_before, value[23:0]);
      if (replay_pulses[t] - pulses_before != 1 || value[23:0] != 24'h1)
        fail($sformatf("tile %0d: once flip of weight (%0d, %0d) bit %0d written while idle: %0d replays on fault_replay and REPLAYS %h, exactly one replay expected",
                       t, settings[i][2], settings[i][1], settings[i][3], replay_pulses[t] - pulses_before, value[23:0]));
      reg_check(A_FAULT_STICKY, 32'h1 << t, 32'h0000_FFFF, "FAULT_STICKY after a once weight flip");
      clear_fault_records(t);
    end
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: LATENCY AFTER A REPLAY OF THE PASS BEFORE
  // One descriptor beat holds pass A (one vector, row 0) and pass C (24 vectors, rows 8
  // to 31, with last set), both on set 5. A once flip fails A's vector, and the replay
  // drops C's first vector, which is read again behind A's. Up to the replay the tile
  // runs as it does without the flip, so C's first vector is first read in the same
  // cycle in both runs, and row 8 is taken at its commit in both. LATENCY must therefore
  // read 18 plus the cycles by which row 8 drains later with the flip.
  task automatic latency_try(int t, bit flip, output longint drained, output int latency);
    logic [31:0] value;
    longint beat_cycle = -1;
    int pulses_before = replay_pulses[t];
    timeline_clear();
    timeline_on = 1'b1;
    if (flip)
      inject(MODE_ONCE, t, TARGET_SUM, 2, 0, 6);
    clk_cycles(40);
    while (bench_cycle % 8 != 0)
      @(posedge clk);
    model.put_desc(8'(1 << t), desc(1'b0, 0, 1, 5, 0, 1'b1, 1'b0, 1'b0), desc(1'b0, 1, 24, 5, 8, 1'b1, 1'b1, 1'b0));
    wait_idle(20000);
    timeline_on = 1'b0;
    foreach (beat_timeline[i])
      if (beat_timeline[i].kind == KIND_DESC)
        beat_cycle = beat_timeline[i].cycle;
    drained = first_row_after(t, 8, beat_cycle) - beat_cycle;
    reg_read(A_LATENCY + 12'(4 * t), value);
    latency = int'(value[5:0]);
    if (replay_pulses[t] - pulses_before != int'(flip))
      fail($sformatf("tile %0d: %0d replays with %0d once flips", t, replay_pulses[t] - pulses_before, flip));
  endtask

  task automatic test_latency_older_replay();
    int t = 4;
    longint drained_plain;
    longint drained_flip;
    int latency_plain;
    int latency_flip;
    int expected;
    model.put_weights(t, 5);
    model.put_acts(8'(1 << t), 1'b0, 0, 26);
    wait_idle();
    latency_try(t, 1'b0, drained_plain, latency_plain);
    latency_try(t, 1'b1, drained_flip, latency_flip);
    expected = LATENCY_SPEC + int'(drained_flip - drained_plain);
    $display("row 8 drained %0d cycles after the beat without the flip and %0d with it; LATENCY %0d and %0d", drained_plain,
             drained_flip, latency_plain, latency_flip);
    $display("FIGURE latency_after_older_replay_cycles %0d", latency_flip);
    if (latency_plain != LATENCY_SPEC)
      fail($sformatf("bench setup: LATENCY[%0d] %0d without the flip, %0d expected", t, latency_plain, LATENCY_SPEC));
    if (drained_flip - drained_plain < LATENCY_SPEC)
      fail($sformatf("bench setup: row 8 drained only %0d cycles later with the flip, so the replay did not drop C's first vector",
                     drained_flip - drained_plain));
    if (latency_flip != expected)
      fail($sformatf("LATENCY[%0d] %0d after pass A's replay dropped pass C's first vector; row 8 drained %0d cycles later than without the flip, so %0d expected",
                     t, latency_flip, drained_flip - drained_plain, expected));
    check_replays(t, 1, 0, 0);
    clear_fault_records(t);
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

    // once again in the tile's next pass, which runs on the other weight bank
    pulses_before = replay_pulses[4];
    model.put_stalled_pass(4, 1'b0, 40, 7, 3, 50);
    wait_fill_empty();
    clk_cycles(60);
    inject(MODE_ONCE, 4, TARGET_WEIGHT, 3, 2, 5);
    model.release_stalled_pass(4, 1'b0, 40, 7);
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
    model.tile_faulted(6);
    wait_drained();
    recover_tile(6);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: WEIGHT FENCE OF A PASS THAT ENTERS AS ITS LAST WEIGHT WORD IS WRITTEN
  // Two weight beats rewrite set S of tile 3, column 0 last, as the high word of a beat
  // addressed at word 4S - 1, and the pass's descriptor follows after s empty beats. The
  // idle tile takes each beat from its buffer as it comes, and the weight stage writes one
  // word a cycle, so with s = 2 the descriptor leaves the buffer in the cycle that column
  // 0 is written. The pass may then start its load at once, since the SRAM is read a cycle
  // later; one cycle earlier it must wait for that write. So the row drains at the same
  // cycle after the second weight beat for s = 0, 1 and 2, and one cycle later for each
  // spacer beyond, and it holds the new column 0 in every try.
  localparam int FENCE_TILE = 3;

  task automatic test_weight_fence();
    int t = FENCE_TILE;
    logic [7:0] tile_mask = 8'(1 << FENCE_TILE);
    longint after_weights [5];
    string line = "drain after the second weight beat, for 0 to 4 empty beats:";
    model.put_acts(tile_mask, 1'b1, 200, 10);
    for (int s = 0; s < 5; s++)
      model.put_weights(t, 10 + s);
    wait_idle();
    if (perturbed("weight_fence"))
      fill_valid_pct = 60;

    for (int s = 0; s < 5; s++) begin
      int weight_set = 10 + s;
      int row = 100 + s;
      longint first_weight = -1;
      longint second_weight = -1;
      longint descriptor = -1;
      longint drained = -1;
      int spacers_seen = 0;
      timeline_clear();
      timeline_on = 1'b1;
      model.put(tile_mask, KIND_WEIGHT, 10'(4 * weight_set + 2), {random_word(), random_word()}, 1'b0);
      model.put(tile_mask, KIND_WEIGHT, 10'(4 * weight_set - 1), {random_word(), random_word()}, 1'b1);
      model.put_spacers(s);
      model.put_desc(tile_mask, desc(1'b1, 200 + 2 * s, 1, weight_set, row, 1'b1, 1'b1, 1'b0));
      wait_idle();
      timeline_on = 1'b0;

      foreach (beat_timeline[i])
        if (beat_timeline[i].dest == tile_mask && beat_timeline[i].kind == KIND_WEIGHT) begin
          if (first_weight < 0)
            first_weight = beat_timeline[i].cycle;
          else
            second_weight = beat_timeline[i].cycle;
        end else if (beat_timeline[i].dest == tile_mask && beat_timeline[i].kind == KIND_DESC) begin
          descriptor = beat_timeline[i].cycle;
        end else if (beat_timeline[i].dest == 8'h00 && second_weight >= 0 && descriptor < 0) begin
          spacers_seen++;
        end
      foreach (row_timeline[i])
        if (row_timeline[i].tile == 3'(t) && row_timeline[i].row == 7'(row))
          drained = row_timeline[i].cycle;
      if (first_weight < 0 || second_weight < 0 || descriptor < 0 || drained < 0) begin
        fail($sformatf("weight fence, %0d empty beats: a beat or the drained row is missing from the port timeline", s));
        return;
      end
      if (second_weight != first_weight + 1 || spacers_seen != s || descriptor != second_weight + s + 1)
        fail($sformatf("weight fence, %0d empty beats: beats taken at cycles %0d, %0d and %0d, not one a cycle",
                       s, first_weight, second_weight, descriptor));
      after_weights[s] = drained - second_weight;
      line = {line, $sformatf(" %0d", after_weights[s])};
    end
    fill_valid_pct = 100;
    $display("%s", line);

    // The first passes load when the weight write lets them, the later ones at their entry,
    // one cycle later for each empty beat. The pass that enters as its last weight word is
    // written must load in that cycle, so the drain never steps and then stays flat.
    begin
      bit flat = 1'b0;
      bit stepped = 1'b0;
      bit shape = 1'b1;
      for (int s = 1; s < 5; s++) begin
        longint step = after_weights[s] - after_weights[s - 1];
        if (step == 0 && !stepped)
          flat = 1'b1;
        else if (step == 1 && flat)
          stepped = 1'b1;
        else
          shape = 1'b0;
      end
      if (!shape || !flat || !stepped)
        fail("weight fence: the pass that entered as column 0 was written did not load in that cycle");
    end
    check_quiet();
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
    model.tile_faulted(2);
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
    model.tile_faulted(1);
    recover_tile(1);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: REFILL BEHIND A QUEUED READER
  // P0 reads bank 0 without releasing it, P1 reads bank 1 with release, and P2 reads
  // bank 0 again with release. The refill of bank 0 follows P2's descriptor at once and
  // must wait for P2's commits, so P2 adds the old activations and P3 reads the new ones.
  task automatic test_refill_held();
    int starts [2] = '{0, 224};
    int lengths [2] = '{64, 48};
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 4; s++)
        model.put_weights(t, s);
    foreach (starts[k]) begin
      int start = starts[k];
      int length = lengths[k];
      model.put_acts(8'hFF, 1'b0, start, length);
      model.put_acts(8'hFF, 1'b1, start, length);
      model.put_desc(8'hFF, desc(1'b0, start, length, 0, 0, 1'b1, 1'b0, 1'b0),
                     desc(1'b1, start, length, 2, 0, 1'b0, 1'b0, 1'b1));
      model.put_desc(8'hFF, desc(1'b0, start, length, 1, 0, 1'b0, 1'b1, 1'b1));
      model.put_acts(8'hFF, 1'b0, start, length);
      model.put_desc(8'hFF, desc(1'b0, start, length, 3, 64, 1'b1, 1'b1, 1'b1));
      wait_idle(40000);
    end
    staged_refill(7);
    check_quiet();
  endtask

  // REFILL STILL STAGED WHEN THE NEXT PASS ISSUES
  // The refill of a releasing pass's last two words follows its descriptor, and the
  // next pass reads exactly those two words. Its descriptor leaves the input buffer
  // while the refill waits in the activation stage for the old words' commits, so the
  // pass must wait for the new words. Three passes a round put the reader in each
  // of the four queue slots.
  task automatic staged_refill(int t);
    logic [7:0] mask = 8'(1 << t);
    model.put_acts(mask, 1'b1, 64, 128);
    model.put_acts(mask, 1'b0, 128, 8);
    for (int round = 0; round < 4; round++) begin
      int start = 64 + 32 * round;
      model.put_desc(mask, desc(1'b1, start, 32, 0, 0, 1'b1, 1'b0, 1'b1));
      model.put_acts(mask, 1'b1, start + 30, 2);
      model.put_desc(mask, desc(1'b1, start + 30, 2, 1, 96 + 2 * round, 1'b1, 1'b1, 1'b0));
      model.put_desc(mask, desc(1'b0, 128 + 2 * round, 2, 2, 112 + 2 * round, 1'b1, 1'b1, 1'b0));
    end
    wait_idle(40000);
  endtask

  // TEST: FAULT_CLEAR DURING A BROADCAST
  // Tile 3 is uncorrectable while a broadcast of a whole bank and its descriptors goes
  // by, and FAULT_CLEAR reaches it in the middle. The tile must take nothing, not even
  // a descriptor sent to it alone, until a restart beat that follows the clear.
  task automatic test_clear_broadcast();
    int t = 3;
    int pulses_before = replay_pulses[t];
    longint broadcast_start;
    longint broadcast_end;
    longint taken_at_clear;
    logic [31:0] value;
    for (int u = 0; u < TILES; u++)
      for (int s = 0; s < 4; s++)
        model.put_weights(u, s);
    model.put_acts(8'(1 << t), 1'b1, 0, 4);
    wait_idle();

    // limit 0 and one flip: the first failure is uncorrectable
    reg_write(A_CONFIG, 32'h0);
    inject(MODE_ONCE, t, TARGET_SUM, 1, 0, 6);
    model.lenient[t] = 1'b1;
    model.put_desc(8'(1 << t), desc(1'b1, 0, 4, 0, 0, 1'b1, 1'b1, 1'b0));
    wait_fill_empty();
    expect_uncorrectable(t, 0, pulses_before, 1'b0);
    model.tile_faulted(t);
    reg_write(A_CONFIG, 32'h3);

    // A restart beat ahead of the clear is lost. The broadcast runs at a quarter of the
    // port rate, so that the clear and its STATUS read end in its middle.
    fill_valid_pct = 25;
    model.put_restart(8'(1 << t));
    broadcast_start = model.fill_pushed;
    model.put_acts(8'hFF, 1'b0, 0, BANK_WORDS);
    model.put_desc(8'hFF, desc(1'b0, 0, 128, 1, 0, 1'b1, 1'b0, 1'b1), desc(1'b0, 128, 128, 2, 0, 1'b0, 1'b1, 1'b1));
    broadcast_end = model.fill_pushed;
    wait_marker(broadcast_start + 24);
    clear_fault(t);
    taken_at_clear = fill_taken;
    $display("FAULT_CLEAR seen in STATUS after beat %0d of the broadcast's %0d", taken_at_clear - broadcast_start,
             broadcast_end - broadcast_start);
    if (taken_at_clear >= broadcast_end)
      fail("the clear was seen only after the broadcast; the run did not place it in the middle");
    if (fault_uncorrectable || fault_tile != 8'h00)
      fail($sformatf("fault outputs %0b %b after the clear", fault_uncorrectable, fault_tile));

    // still waiting for the restart beat: a descriptor to tile 3 alone must be dropped
    model.put_desc(8'(1 << t), desc(1'b0, 0, 8, 0, 100, 1'b1, 1'b1, 1'b0));
    wait_fill_empty(20000);
    fill_valid_pct = 100;
    clk_cycles(100);
    reg_read(A_STATUS, value);
    if (value[8 + t]) begin
      fail($sformatf("STATUS %h: tile %0d took work between FAULT_CLEAR and its restart beat", value[15:0], t));
      return;
    end

    // a broadcast restart beat, then the work reissued to tile 3
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    model.committed[t] = longint'(value);
    model.put_restart(8'hFF);
    if (model.dropping[t])
      fail("bench model: tile 3 still drops beats after its restart beat");
    for (int s = 0; s < 4; s++)
      model.put_weights(t, s);
    model.put_acts(8'(1 << t), 1'b0, 0, BANK_WORDS);
    model.put_desc(8'(1 << t), desc(1'b0, 0, 128, 1, 0, 1'b1, 1'b0, 1'b1), desc(1'b0, 128, 128, 2, 0, 1'b0, 1'b1, 1'b1));
    model.put_acts(8'hFF, 1'b1, 0, 16);
    model.put_desc(8'hFF, desc(1'b1, 0, 16, 3, 0, 1'b1, 1'b1, 1'b1));
    wait_idle(30000);

    check_replays(t, 0, 1, pulses_before);
    reg_check(A_FAULT_STICKY, 32'h100 << t, 32'h0000_FFFF, "FAULT_STICKY: tile 3's fault alone");
    for (int u = 0; u < TILES; u++) begin
      if (u != t && (replay_pulses[u] != 0 || uncorrectable_cycles[u] != 0))
        fail($sformatf("tile %0d: %0d replays and %0d uncorrectable cycles on the fault outputs", u, replay_pulses[u],
                       uncorrectable_cycles[u]));
      if (u != t)
        reg_check(A_REPLAYS + 12'(4 * u), 32'h0, 32'h00FF_FFFF, $sformatf("REPLAYS[%0d]", u));
    end
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: RST_N FOR FOUR CLK CYCLES BETWEEN TWO PCLK EDGES
  // The INJECT write is the last access through the crossing before the reset, and an
  // odd one since the last reset, so the access toggle has moved. Round 1 writes CONFIG
  // twice, so that its toggle stands at the other value than in round 0.
  task automatic test_reset_short();
    logic [31:0] value;
    bit error;
    for (int round = 0; round < 2; round++) begin
      int once_tile = 1 + round;
      int limit_tile = 5 + round;
      int pulses_before;
      int tries;
      real pclk_rise;

      for (int w = 0; w <= round; w++) begin
        reg_write(A_CONFIG, 32'h7);
        repeat (10) @(posedge pclk);
      end
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < 2; s++)
          model.put_weights(t, s);
      model.put_acts(8'hFF, 1'b0, 64 * round, 16);
      model.put_acts(8'(1 << once_tile), 1'b1, 0, 8);
      model.put_desc(8'hFF, desc(1'b0, 64 * round, 16, 0, 0, 1'b1, 1'b1, 1'b1));
      wait_idle();
      if (crossing_accesses % 2 == 1)
        reg_read(A_STATUS, value);

      // a once injection that acts before the reset
      pulses_before = replay_pulses[once_tile];
      inject(MODE_ONCE, once_tile, TARGET_SUM, 2, 0, 9);
      model.put_desc(8'(1 << once_tile), desc(1'b1, 0, 8, 1, 32, 1'b1, 1'b1, 1'b1));
      wait_fill_empty();
      wait_replays(once_tile, pulses_before + 1);
      wait_drained();
      clk_cycles(40);

      @(posedge pclk);
      pclk_rise = $realtime;
      @(negedge clk);
      rst_n = 1'b0;
      forget_clk_side();
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      if ($realtime >= pclk_rise + pclk_period_ns)
        fail($sformatf("bench setup: the rst_n pulse after the pclk edge at %0.2f ns reaches the next one", pclk_rise));
      fault_output_cycles = 0;

      // The crossing may answer pslverr for a while after the release.
      tries = 0;
      do begin
        apb_access(1'b0, A_STATUS, 32'h0, value, error);
        tries++;
      end while (error && tries < 50);
      if (error)
        fail("clk-side registers still end with pslverr long after the short rst_n");
      else if (value[15:0] != 16'h0)
        fail($sformatf("STATUS %h after the short rst_n", value));
      reg_check(A_CONFIG, 32'h7, 32'h0000_000F, "CONFIG after the short rst_n");
      reg_check(A_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after the short rst_n");
      reg_check(A_FAULT_STICKY, 32'h0, 32'h0000_FFFF, "FAULT_STICKY after the short rst_n");
      for (int t = 0; t < TILES; t++)
        reg_check(A_REPLAYS + 12'(4 * t), 32'h0, 32'h00FF_FFFF, $sformatf("REPLAYS[%0d] after the short rst_n", t));

      // no injection acts again: every tile runs a pass without a replay
      pulses_before = 0;
      for (int t = 0; t < TILES; t++)
        pulses_before += replay_pulses[t];
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < 2; s++)
          model.put_weights(t, s);
      model.put_acts(8'hFF, 1'b0, 0, 32);
      model.put_desc(8'hFF, desc(1'b0, 0, 32, 0, 0, 1'b1, 1'b0, 1'b0), desc(1'b0, 0, 32, 1, 0, 1'b0, 1'b1, 1'b1));
      wait_idle();
      for (int t = 0; t < TILES; t++)
        pulses_before -= replay_pulses[t];
      if (pulses_before != 0 || fault_output_cycles != 0)
        fail($sformatf("%0d replays after the short rst_n; an injection acted again", -pulses_before));
      check_quiet();

      // limit 7 from CONFIG: a persistent flip takes seven replays
      pulses_before = replay_pulses[limit_tile];
      inject(MODE_PERSISTENT, limit_tile, TARGET_SUM, 1, 0, 3);
      model.lenient[limit_tile] = 1'b1;
      model.put_acts(8'(1 << limit_tile), 1'b1, 32, 4);
      model.put_desc(8'(1 << limit_tile), desc(1'b1, 32, 4, 1, 64, 1'b1, 1'b1, 1'b0));
      wait_fill_empty();
      expect_uncorrectable(limit_tile, 7, pulses_before, 1'b0);
      model.tile_faulted(limit_tile);
      recover_tile(limit_tile);
      fault_output_cycles = 0;
      check_quiet(1'b0);
    end
  endtask

  // TEST: WEIGHT FILL BEHIND A PASS THAT REPLAYS
  // The pass on set 5 follows the drain of rows written by the pass before it, so the
  // drain is held to stop it in its middle. New words for set 5 wait in the stream, a
  // once flip in a weight register of tile 6 then replays the pass, and the reload must
  // still find the old set. Tile 1 runs the same stream without the flip.
  task automatic test_weight_reload();
    int t = 6;
    logic [7:0] tiles = 8'h42;
    longint values [TILES + 1];
    longint committed_before;
    longint drained_before;
    int pulses_before = replay_pulses[t];
    logic [31:0] value;
    for (int u = 0; u < TILES; u++)
      if (tiles[u]) begin
        model.put_weights(u, 4);
        model.put_weights(u, 5);
      end
    model.put_acts(tiles, 1'b0, 0, 128);
    model.put_acts(tiles, 1'b1, 0, 32);
    wait_idle();
    reg_write(A_PERF_SNAP, 32'h1);
    reg_read(A_PERF_VECTORS + 12'(4 * t), value);
    committed_before = longint'(value);

    drain_hold = 1'b1;
    model.put_desc(tiles, desc(1'b0, 0, 128, 4, 0, 1'b1, 1'b1, 1'b0), desc(1'b0, 0, 128, 5, 0, 1'b1, 1'b1, 1'b1));
    for (int u = 0; u < TILES; u++)
      if (tiles[u])
        model.put_weights(u, 5);
    model.put_desc(tiles, desc(1'b1, 0, 32, 5, 0, 1'b1, 1'b1, 1'b1));
    wait_fill_empty();
    clk_cycles(200);

    // about 64 rows of each tile drain, and the pass on set 5 stops at the next one
    drained_before = rows_drained;
    drain_hold = 1'b0;
    while (rows_drained < drained_before + 128)
      @(posedge clk);
    drain_hold = 1'b1;
    clk_cycles(60);
    inject(MODE_ONCE, t, TARGET_WEIGHT, 2, 5, 4);
    snapshot(values);
    $display("tile %0d had committed %0d vectors of the pass on set 5 at the injection", t,
             values[t] - committed_before - 128);
    if (values[t] - committed_before <= 128 || values[t] - committed_before >= 255)
      fail($sformatf("bench setup: tile %0d had committed %0d vectors at the injection, not the middle of the pass",
                     t, values[t] - committed_before));
    drain_hold = 1'b0;
    wait_idle(40000);
    check_replays(t, 1, 0, pulses_before);
    clear_fault_records(t);
    fault_output_cycles = 0;
    check_quiet();
  endtask

  // TEST: RATE ACROSS OUTPUT TILES
  // All tiles run the same passes of 64 vectors on activations that stay in the banks.
  // The rate is taken between the ends of the drains of two output tiles, with one more
  // output tile behind the window so that its end is not the stream's tail.
  longint drain_marks [$];
  longint drain_mark_from;
  int     drain_mark_rows = 0;

  always @(posedge clk)
    if (drain_mark_rows > 0
        && rows_drained - drain_mark_from >= longint'(drain_mark_rows) * longint'(drain_marks.size() + 1))
      drain_marks.push_back(cycles_since_reset);

  task automatic wait_drain_marks(int count);
    int cycles = 0;
    while (drain_marks.size() < count && cycles < 40000) begin
      @(posedge clk);
      cycles++;
    end
    if (drain_marks.size() < count)
      fail($sformatf("only %0d output tiles drained, %0d expected", drain_marks.size(), count));
  endtask

  task automatic output_tile_rate(int passes, bit alternate, int output_tiles, int first_mark, int last_mark,
                                  output real rate, output real perf_rate, output int window);
    longint start_values [TILES + 1];
    longint end_values [TILES + 1];
    longint vectors = 0;
    string line = "tile 0 drains at cycles";
    for (int k = 0; k < output_tiles; k++) begin
      int base = alternate ? 64 * (k % 2) : 0;
      for (int j = 0; j < passes; j += 2)
        model.put_desc(8'hFF, desc(1'(j % 2), 64 * (j % 4), 64, j % 8, base, j == 0, 1'b0, 1'b0),
                       desc(1'((j + 1) % 2), 64 * ((j + 1) % 4), 64, (j + 1) % 8, base, 1'b0, j + 1 == passes - 1,
                            1'b0));
    end
    drain_marks.delete();
    drain_first_cycle.delete();
    drain_last_cycle.delete();
    drain_timeline_on = 1'b1;
    drain_mark_from = rows_drained;
    drain_mark_rows = TILES * 64;
    wait_drain_marks(first_mark + 1);
    snapshot(start_values);
    wait_drain_marks(last_mark + 1);
    snapshot(end_values);
    wait_idle(40000);
    drain_mark_rows = 0;
    drain_timeline_on = 1'b0;
    foreach (drain_first_cycle[id])
      line = {line, $sformatf(" %0d-%0d", drain_first_cycle[id], drain_last_cycle[id])};
    if (drain_marks.size() != output_tiles)
      fail($sformatf("%0d output tiles drained, %0d sent", drain_marks.size(), output_tiles));

    window = int'(drain_marks[last_mark] - drain_marks[first_mark]);
    rate = 32.0 * real'(TILES * passes * 64 * (last_mark - first_mark)) / real'(window);
    for (int t = 0; t < TILES; t++)
      vectors += end_values[t] - start_values[t];
    perf_rate = 32.0 * real'(vectors) / real'(end_values[TILES] - start_values[TILES]);
    $display("%0d passes an output tile, %s rows: every 512 rows drained at cycles %p", passes,
             alternate ? "alternating" : "the same", drain_marks);
    $display("%s", line);
  endtask

  task automatic test_drain_rate();
    int settings [3][2] = '{'{8, 1}, '{4, 1}, '{8, 0}};
    string names [3] = '{"p8_alternate", "p4_alternate", "p8_same_rows"};
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 8; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, BANK_WORDS);
    model.put_acts(8'hFF, 1'b1, 0, BANK_WORDS);
    wait_idle();

    foreach (settings[i]) begin
      int passes = settings[i][0];
      bit alternate = settings[i][1];
      real share = real'(passes) / real'(passes + 1);
      real bound;
      real rate;
      real perf_rate;
      real allowed;
      int window;
      if (real'(passes) / 8.0 < share)
        share = real'(passes) / 8.0;
      bound = 256.0 * share;
      output_tile_rate(passes, alternate, alternate ? 7 : 4, 1, alternate ? 5 : 2, rate, perf_rate, window);

      // The floor holds over the window less the round-robin's phase of eight cycles at
      // each end. PERF_SNAP counts commits, which may run up to a whole output tile ahead
      // of the drain, so it is printed but not judged. The same-rows setting has no floor.
      allowed = bound * real'(window - 16) / real'(window);
      $display("%s: %0.2f MACs a cycle over %0d cycles (PERF_SNAP %0.2f), bound %0.2f, at least %0.2f required",
               names[i], rate, window, perf_rate, bound, alternate ? allowed : 0.0);
      $display("FIGURE drain_rate_%s %0.2f", names[i], rate);
      if (alternate && rate < allowed)
        fail($sformatf("%s: rate across output tiles %0.2f MACs a cycle, the floor %0.2f over %0d of %0d cycles gives %0.2f",
                       names[i], rate, bound, window - 16, window, allowed));
    end
    check_quiet();
  endtask

  // TEST: RATE WITH A NEW WEIGHT SET EVERY PASS
  // Adding passes of 128 vectors without activation reuse, each behind the broadcast
  // refill of its bank and each tile's two beats of the pass's weight set. Every tile
  // must commit one vector a cycle between the snapshots taken at two passes'
  // descriptors. The first stream spreads the weight beats among the refill beats, and
  // shorter streams put them among the refill of the pass before, behind the first or
  // the last 16 refill beats, behind either end of the middle 32 in turn or in one
  // burst ahead of the refill. With staggered set, tile t starts an output tile of eight
  // passes at pass STAGGER_FROM + t and every eight passes after, and a pass's descriptor
  // beats for the tiles that start, end and add go in random order.
  localparam int WEIGHT_STAGGER_PASSES = STAGGER_FROM + 8 * STAGGER_TILES + TILES - 1;

  task automatic weight_stream_rate(int placement, int passes, int from_pass, int to_pass, string name,
                                    bit staggered = 1'b0);
    longint base [TILES];
    longint first [TILES + 1];
    longint second [TILES + 1];
    longint cycles;
    longint slowest = -1;
    longint vectors = 0;
    string line = "";
    for (int t = 0; t < TILES; t++)
      base[t] = model.committed[t];
    if (staggered)
      model.put_weight_stream(passes, placement, PASS_VECTORS, 1, 8, STAGGER_FROM, 1'b0, 1'b1);
    else
      model.put_weight_stream(passes, placement);
    wait_marker(model.pass_markers[from_pass]);
    snapshot(first);
    wait_marker(model.pass_markers[to_pass]);
    snapshot(second);
    cycles = second[TILES] - first[TILES];
    for (int t = 0; t < TILES; t++) begin
      longint from = first[t] - base[t];
      longint to = second[t] - base[t];
      if (from < PASS_VECTORS || to > PASS_VECTORS * (passes - 1))
        fail($sformatf("bench setup: %s: tile %0d's snapshots at vectors %0d and %0d are not inside the adding passes",
                       name, t, from, to));
      vectors += second[t] - first[t];
      if (slowest < 0 || second[t] - first[t] < slowest)
        slowest = second[t] - first[t];
      line = {line, $sformatf(" %0d", cycles - (second[t] - first[t]))};
    end
    $display("%s: %0d cycles from pass %0d's descriptor to pass %0d's, cycles lost by tiles 0 to 7:%s", name, cycles,
             from_pass, to_pass, line);
    $display("FIGURE rate_new_weights_%s_macs_per_cycle %0.2f", name, 32.0 * real'(vectors) / real'(cycles));
    $display("FIGURE rate_new_weights_%s_tile_macs_per_cycle %0.2f", name, 32.0 * real'(slowest) / real'(cycles));
    if (slowest != cycles)
      fail($sformatf("%s: the slowest tile committed %0d vectors in %0d cycles (%0.2f MACs a cycle, cluster %0.2f), one vector a cycle in every tile (256.00) required",
                     name, slowest, cycles, 32.0 * real'(slowest) / real'(cycles), 32.0 * real'(vectors) / real'(cycles)));
    wait_idle(40000);
  endtask

  task automatic test_rate_new_weights();
    weight_stream_rate(PLACE_SPREAD, 40, 6, 36, "spread");
    weight_stream_rate(PLACE_EARLY, 16, 4, 14, "early");
    check_quiet();
  endtask

  // Five whole output tiles on every tile, with one pass of stagger between tiles.
  task automatic test_rate_new_weights_stagger();
    weight_stream_rate(PLACE_SPREAD, WEIGHT_STAGGER_PASSES, 16, 24, "stagger", 1'b1);
    check_quiet();
  endtask

  // Weight beats behind refill beats 16 to 31 in even passes and 32 to 47 in odd ones,
  // both ends of the middle 32, on tiles in step and on staggered output tiles. The ends
  // share a stream because a stream for each would add a fifth to the rates run's time.
  task automatic test_rate_new_weights_middle();
    weight_stream_rate(PLACE_MIDDLE, 16, 4, 14, "middle");
    weight_stream_rate(PLACE_MIDDLE, WEIGHT_STAGGER_PASSES, 16, 24, "stagger_middle", 1'b1);
    check_quiet();
  endtask

  // Placements that miss one vector a cycle and are listed as open, so their run
  // rate_weight_placement stays outside the sign-off bench: here on tiles in step the
  // weight beats behind the first or the last 16 refill beats or in one burst ahead of
  // the refill, and after this scenario rate_new_weights_stagger, on staggered output
  // tiles with one behind every fourth refill beat.
  task automatic test_rate_weight_placement();
    weight_stream_rate(PLACE_FIRST_BEATS, 16, 4, 14, "first_beats");
    weight_stream_rate(PLACE_LAST_BEATS, 16, 4, 14, "last_beats");
    weight_stream_rate(PLACE_AHEAD, 16, 4, 14, "ahead");
    check_quiet();
  endtask

  // TEST: RATE ACROSS OUTPUT TILES WITHOUT ACTIVATION REUSE
  // Ten output tiles of eight 64-vector passes, each pass broadcast, alternate between
  // rows 0 to 63 and 64 to 127. Every pass reads the words that the pass four before it
  // released, refilled behind that pass's descriptor, and names its own set of the 32
  // written up front. The window runs from the descriptor of output tile 1's first pass
  // to output tile 8's, and the cluster's rate over it must reach the floor less the
  // round-robin's phase of eight cycles at each end.
  localparam int NOREUSE_PASSES = 8;
  localparam int NOREUSE_OUTPUT_TILES = 10;

  task automatic noreuse_output_tile_rate(string name);
    longint start_values [TILES + 1];
    longint end_values [TILES + 1];
    longint window;
    longint vectors = 0;
    longint slowest = -1;
    real share = real'(NOREUSE_PASSES) / real'(NOREUSE_PASSES + 1);
    real rate;
    real allowed;
    wait_marker(model.pass_markers[NOREUSE_PASSES]);
    snapshot(start_values);
    wait_marker(model.pass_markers[8 * NOREUSE_PASSES]);
    snapshot(end_values);
    window = end_values[TILES] - start_values[TILES];
    for (int t = 0; t < TILES; t++) begin
      vectors += end_values[t] - start_values[t];
      if (slowest < 0 || end_values[t] - start_values[t] < slowest)
        slowest = end_values[t] - start_values[t];
    end
    if (real'(NOREUSE_PASSES) / 8.0 < share)
      share = real'(NOREUSE_PASSES) / 8.0;
    rate = 32.0 * real'(vectors) / real'(window);
    allowed = 256.0 * share * real'(window - 16) / real'(window);
    $display("%s: output tiles 1 to 8 without reuse, %0d vectors in %0d cycles, slowest tile %0.2f MACs a cycle, at least %0.2f required",
             name, vectors, window, 32.0 * real'(slowest) / real'(window), allowed);
    $display("FIGURE %s_macs_per_cycle %0.2f", name, rate);
    $display("FIGURE %s_tile_macs_per_cycle %0.2f", name, 32.0 * real'(slowest) / real'(window));
    if (rate < allowed)
      fail($sformatf("%s: rate across output tiles without reuse %0.2f MACs a cycle, the floor %0.2f over %0d of %0d cycles gives %0.2f",
                     name, rate, 256.0 * share, window - 16, window, allowed));
    wait_idle(40000);
  endtask

  task automatic test_rate_output_tiles();
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 32; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, 128);
    model.put_acts(8'hFF, 1'b1, 0, 128);
    wait_fill_empty();
    clk_cycles(64);

    model.put_stream(NOREUSE_OUTPUT_TILES * NOREUSE_PASSES, 64, -1, NOREUSE_PASSES, 32, 1, 1'b1);
    noreuse_output_tile_rate("rate_output_tiles");
    check_quiet();
  endtask

  // The same output tiles, each pass instead behind the refill of the 64 words it reads
  // and the 16 beats of its weight set, one of four in turn, with a weight beat after
  // every second refill beat.
  task automatic test_rate_output_tiles_new_weights();
    model.put_weight_stream(NOREUSE_OUTPUT_TILES * NOREUSE_PASSES, PLACE_SPREAD, 64, 2, NOREUSE_PASSES, -1, 1'b1);
    noreuse_output_tile_rate("rate_output_tiles_new_weights");
    check_quiet();
  endtask

  // TEST: DRAIN ORDER ACROSS TWO RANGES
  // A last pass writes rows 64 to 127 on every tile and the next one rows 0 to 63. The
  // port serves each tile one row in eight cycles, so the lower range has committed
  // while most of the upper one still waits, and the drain must finish the upper range
  // before it wraps to row 0.
  task automatic test_drain_order();
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 2; s++)
        model.put_weights(t, s);
    model.put_acts(8'hFF, 1'b0, 0, 64);
    wait_idle();
    model.put_desc(8'hFF, desc(1'b0, 0, 64, 0, 64, 1'b1, 1'b1, 1'b0), desc(1'b0, 0, 64, 1, 0, 1'b1, 1'b1, 1'b1));
    wait_idle();
    check_quiet();
  endtask

  // TEST: DRAINS HELD BACK BY THE PORT
  // drain_ready is held at 0 while passes commit, so rows wait in the tile until the
  // port resumes. About seven rows of a tile leave before its credits run out.
  // With check_busy set, STATUS is read once the passes have reached the tiles, and
  // the tiles in mask alone must read busy. The hold lasts at least until the read ends.
  task automatic held_drain(logic [7:0] mask, logic [63:0] low, logic [63:0] high, int hold_cycles,
                            bit check_busy = 1'b0, int waiting_row = -1);
    longint beat_cycle = -1;
    int held;
    int ahead;
    timeline_clear();
    timeline_on = 1'b1;
    drain_hold = 1'b1;
    model.put_desc(mask, low, high);
    wait_fill_empty();
    if (perturbed("drain_held")) begin
      hold_cycles = 10;
      check_busy = 1'b0;
    end
    fork
      clk_cycles(hold_cycles);
      if (check_busy) begin
        clk_cycles(40);
        reg_check(A_STATUS, 32'(mask) << 8, 32'h0000_FFFF, "STATUS while rows wait for the held drain port");
      end
    join
    drain_hold = 1'b0;
    wait_idle();
    timeline_on = 1'b0;

    // the row that the second pass starts on must have waited in the tile (as in short_02)
    if (waiting_row >= 0) begin
      int t = 0;
      while (!mask[t])
        t++;
      foreach (beat_timeline[i])
        if (beat_timeline[i].dest == mask && beat_timeline[i].kind == KIND_DESC)
          beat_cycle = beat_timeline[i].cycle;
      if (!row_waited(t, waiting_row, beat_cycle, held, ahead))
        fail($sformatf("held drain: tile %0d row %0d did not wait in the tile (drain port held %0d of %0d cycles after the beat, %0d rows ahead of it)",
                       t, waiting_row, held, ROW_WAIT + 1, ahead));
    end
  endtask

  // WHOLE DRAIN SEQUENCE OF ONE TILE
  // The two passes commit rows 64 to 127 and then rows 0 to 63, one row a vector, and
  // the held port keeps the drain far behind, so every row has committed by the time
  // the scan wraps past row 127. Scanning upward from the row after the last one
  // drained then reads every row once in consecutive order from the first row drained.
  // The order monitor lets a row skip one that committed fewer than ORDER_MARGIN
  // vectors before it, so it misses a read of row 125 straight after row 123 while
  // row 124 waits.
  function automatic void check_drain_sequence(int t);
    if (drain_trace.size() != PSUM_ROWS) begin
      fail($sformatf("tile %0d drained %0d rows of the two passes, %0d expected", t, drain_trace.size(), PSUM_ROWS));
      return;
    end
    for (int k = 1; k < PSUM_ROWS; k++) begin
      int expected_row = (drain_trace[0] + k) % PSUM_ROWS;
      if (drain_trace[k] != expected_row) begin
        fail($sformatf("drain order: tile %0d drained row %0d after row %0d, row %0d was next upward", t,
                       drain_trace[k], drain_trace[k - 1], expected_row));
        break;
      end
    end
  endfunction

  task automatic test_drain_held();
    for (int s = 0; s < 4; s++) begin
      model.put_weights(0, s);
      model.put_weights(3, s);
      model.put_weights(6, s);
    end
    model.put_acts(8'h49, 1'b0, 0, 128);
    wait_idle();

    // Tile 6: rows 64 to 127 and then rows 0 to 63 wait. The port takes a row every
    // cycle from this tile alone, so it reads rows in consecutive cycles, and each read
    // must still take the next waiting row upward, not the lowest.
    drain_trace.delete();
    drain_trace_tile = 6;
    held_drain(8'h40, desc(1'b0, 0, 64, 0, 64, 1'b1, 1'b1, 1'b0), desc(1'b0, 64, 64, 1, 0, 1'b1, 1'b1, 1'b0), 300,
               1'b1);
    drain_trace_tile = -1;
    check_drain_sequence(6);

    // Tile 0: the next pass's first row is the last row of the last pass ahead of it,
    // and its weights are loaded, so it would issue in the cycle after the last
    // vector. It must wait for the drain of that row.
    held_drain(8'h01, desc(1'b0, 0, 32, 0, 10, 1'b1, 1'b1, 1'b0), desc(1'b0, 32, 8, 1, 41, 1'b1, 1'b1, 1'b0), 200,
               1'b1, 41);

    // Tile 0 again: an adding pass starts on row 42, the last row of the last pass
    // ahead of it. It must wait for the drain, so row 42 drains without its sums.
    held_drain(8'h01, desc(1'b0, 0, 32, 0, 11, 1'b1, 1'b1, 1'b0), desc(1'b0, 32, 7, 1, 42, 1'b0, 1'b0, 1'b0), 200,
               1'b1, 42);

    // Tile 3: row 42 is the final row of a last pass and drains while a longer pass
    // commits behind it, then it is an inner row of a last pass and drains after the
    // pass has ended.
    held_drain(8'h08, desc(1'b0, 0, 13, 2, 30, 1'b1, 1'b1, 1'b0), desc(1'b0, 16, 64, 3, 64, 1'b1, 1'b0, 1'b0), 40);
    held_drain(8'h08, desc(1'b0, 80, 18, 1, 30, 1'b1, 1'b1, 1'b0), 64'h0, 100);
    check_quiet();
  endtask

  // TEST: WEIGHT FLIP AGAINST A VECTOR IN FLIGHT
  // A once flip of weight (r, 2) on tile 2 must be met by the first vector through PE
  // (r, 2) after it lands. Each try is a one-vector pass with the flip and then one
  // without, and exactly one of the two must replay: the try's own pass if the flip lands
  // before its vector reaches the PE, the next pass if it lands after. The INJECT write
  // starts at a fixed pclk edge and the descriptor moves one clk cycle earlier each try,
  // so the flip lands one cycle later in the vector's path. pclk is eight clk periods in
  // this run, so every try sees the same crossing delay. Row 1 is reached four cycles
  // before row 5, so its window must end exactly four tries earlier.
  localparam int WINDOW_TILE = 2;
  localparam int WINDOW_LEAD = 96;

  function automatic logic [63:0] window_desc();
    return desc(1'b0, 0, 1, 0, 20, 1'b1, 1'b1, 1'b0);
  endfunction

  task automatic window_pass(output int replays);
    int pulses_before = replay_pulses[WINDOW_TILE];
    model.put_desc(8'(1 << WINDOW_TILE), window_desc());
    wait_idle();
    replays = replay_pulses[WINDOW_TILE] - pulses_before;
  endtask

  task automatic weight_flip_try(int row, int delay, output int own, output int next);
    int t = WINDOW_TILE;
    int pulses_before = replay_pulses[t];
    @(negedge pclk);
    fork
      begin
        repeat (6) @(posedge pclk);
        inject(MODE_ONCE, t, TARGET_WEIGHT, 2, row, 3);
      end
      begin
        clk_cycles(WINDOW_LEAD - delay);
        model.put_desc(8'(1 << t), window_desc());
      end
    join
    wait_idle();
    own = replay_pulses[t] - pulses_before;
    window_pass(next);
    if (own + next != 1)
      fail($sformatf("row %0d, delay %0d: %0d replays in the try's own pass and %0d in the next, exactly one expected",
                     row, delay, own, next));
  endtask

  task automatic test_weight_window();
    int t = WINDOW_TILE;
    int delay = 0;
    int tries = 0;
    int row5_end = -1;
    int own;
    int next;
    int replays;
    string row1_line = "";
    string row1_next = "";
    logic [31:0] value;
    model.put_weights(t, 0);
    model.put_acts(8'(1 << t), 1'b0, 0, 2);
    wait_idle();

    // row 5: steps of three from delay 0 until the own pass misses, then single steps
    // Short delays land the flip ahead of the pass's weight load, which must carry it.
    weight_flip_try(5, delay, own, next);
    tries++;
    while (own > 0 && delay + 3 < WINDOW_LEAD) begin
      row5_end = delay;
      delay += 3;
      weight_flip_try(5, delay, own, next);
      tries++;
    end
    if (own > 0) begin
      fail("bench setup: every row 5 flip landed before its own vector");
      return;
    end
    if (row5_end < 0) begin
      fail($sformatf("tile %0d: the row 5 flip at delay 0 landed ahead of the pass and its own pass did not replay", t));
      return;
    end
    for (delay = row5_end + 1; delay < row5_end + 3; delay++) begin
      weight_flip_try(5, delay, own, next);
      tries++;
      if (own == 0)
        break;
      row5_end = delay;
    end

    // One pass without a flip puts the row 1 tries on the other weight bank from the
    // row 5 tries they are matched with. The window must not depend on the bank.
    window_pass(replays);
    if (replays != 0)
      fail($sformatf("tile %0d: a pass after the row 5 tries replayed %0d times without a flip", t, replays));

    // row 1: the try four before row 5's last own replay must replay and the four after it not
    for (int k = 4; k >= 0; k--) begin
      weight_flip_try(1, row5_end - k, own, next);
      tries++;
      row1_line = {row1_line, (own > 0) ? "1" : "0"};
      row1_next = {row1_next, (next > 0) ? "1" : "0"};
    end
    $display("weight flip on tile %0d: row 5 window ends at delay %0d, row 1 from four tries before: %s, next pass %s (%0d tries, %0d replays)",
             t, row5_end, row1_line, row1_next, tries, replay_pulses[t]);
    if (row1_line != "10000")
      fail($sformatf("tile %0d: tries at weight (1, 2) up to the end of row 5's window replayed as %s, 10000 expected",
                     t, row1_line));

    window_pass(replays);
    if (replays != 0)
      fail($sformatf("tile %0d: a pass after the row 1 tries replayed %0d times without a flip", t, replays));

    reg_read(A_REPLAYS + 12'(4 * t), value);
    if (int'(value[15:0]) != replay_pulses[t] || value[23:16] != 8'h0)
      fail($sformatf("REPLAYS[%0d] %h after %0d replay pulses", t, value, replay_pulses[t]));
    if (replay_pulses[t] != tries)
      fail($sformatf("tile %0d: %0d replays after %0d tries, one each expected", t, replay_pulses[t], tries));
    clear_fault_records(t);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // TEST: REPLAY AND UNCORRECTABLE FAULT IN ONE CYCLE
  // Tile 5 holds a persistent flip under replay limit 1, so its second failure is
  // uncorrectable, and tile 2 a once flip. Tile 2's descriptor follows tile 5's behind
  // empty beats. The first try measures how far tile 2's replay falls ahead of tile 5's
  // fault, and the next tries move it by that many beats.
  int     dual_replay_cycle;
  int     dual_fault_cycle;
  bit     dual_watch = 1'b0;
  bit     dual_seen = 1'b0;
  logic [17:0] dual_outputs;
  logic   uncorrectable_previous = 1'b0;

  always @(posedge clk) begin
    if (dual_watch && rst_n) begin
      if (fault_replay[2] && dual_replay_cycle < 0)
        dual_replay_cycle = int'(cycles_since_reset);
      if (fault_uncorrectable && !uncorrectable_previous && dual_fault_cycle < 0) begin
        dual_fault_cycle = int'(cycles_since_reset);
        dual_seen = fault_correctable;
        dual_outputs = {fault_correctable, fault_uncorrectable, fault_tile, fault_replay};
      end
    end
    uncorrectable_previous = rst_n && fault_uncorrectable;
  end

  task automatic test_dual_fault();
    int spacers = 0;
    bit found = 1'b0;
    model.put_weights(2, 0);
    model.put_weights(5, 0);
    model.put_acts(8'h24, 1'b0, 0, 64);
    wait_idle();
    reg_write(A_CONFIG, 32'h1);

    for (int try_index = 0; try_index < 5 && !found; try_index++) begin
      int pulses_2 = replay_pulses[2];
      int pulses_5 = replay_pulses[5];
      inject(MODE_ONCE, 2, TARGET_SUM, 1, 0, 5);
      inject(MODE_PERSISTENT, 5, TARGET_SUM, 3, 0, 8);
      model.lenient[5] = 1'b1;
      dual_replay_cycle = -1;
      dual_fault_cycle = -1;
      dual_seen = 1'b0;
      dual_watch = 1'b1;
      model.put_desc(8'h20, desc(1'b0, 0, 4, 0, 0, 1'b1, 1'b1, 1'b0));
      model.put_spacers(spacers);
      model.put_desc(8'h04, desc(1'b0, 8 + 8 * try_index, 8, 0, 16 * try_index, 1'b1, 1'b1, 1'b0));
      wait_fill_empty();
      expect_uncorrectable(5, 1, pulses_5, 1'b0);
      model.tile_faulted(5);
      wait_idle();
      dual_watch = 1'b0;
      $display("try %0d with %0d empty beats: tile 2 replay at cycle %0d, tile 5 fault at cycle %0d", try_index,
               spacers, dual_replay_cycle, dual_fault_cycle);

      if (dual_seen) begin
        found = 1'b1;
        if (dual_outputs[17:16] != 2'b11)
          fail($sformatf("fault_correctable %0b, fault_uncorrectable %0b in the cycle of both faults",
                         dual_outputs[17], dual_outputs[16]));
        if (dual_outputs[15:8] != 8'h20)
          fail($sformatf("fault_tile %b in the cycle of both faults, expected tile 5 alone", dual_outputs[15:8]));
        if (dual_outputs[7:0] != 8'h04)
          fail($sformatf("fault_replay %b in the cycle of both faults, expected tile 2 alone", dual_outputs[7:0]));
      end else if (dual_replay_cycle < 0 || dual_fault_cycle < 0) begin
        fail("bench setup: tile 2's replay or tile 5's fault not seen");
      end else begin
        spacers += dual_fault_cycle - dual_replay_cycle;
        if (spacers < 0)
          spacers = 0;
      end

      check_replays(2, 1, 0, pulses_2);
      reg_check(A_FAULT_STICKY, 32'h2024, 32'h0000_FFFF, "FAULT_STICKY after both faults");
      reg_check(A_STATUS, 32'h20, 32'h0000_FFFF, "STATUS with tile 5 uncorrectable");
      recover_tile(5);
      clear_fault_records(2);
      if (uncorrectable_cycles[2] != 0)
        fail("tile 2 went uncorrectable");
    end
    if (!found)
      fail("bench setup: no try put tile 2's replay in the cycle of tile 5's fault");
    reg_write(A_CONFIG, 32'h3);
    fault_output_cycles = 0;
    check_quiet(1'b0);
  endtask

  // SCENARIOS
  // Scenarios of one run are separated by a reset of both domains, after which the
  // bench's counters start again as in a run of their own.
  task automatic scenario_reset();
    drain_hold = 1'b0;
    drain_ready_pct = 100;
    fill_valid_pct = 100;
    fill_on_negedge = 1'b0;
    wait_fill_empty();
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    forget_clk_side();
    repeat (6) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    model.fill_pushed = fill_taken;
    for (int t = 0; t < TILES; t++) begin
      replay_pulses[t] = 0;
      uncorrectable_cycles[t] = 0;
    end
    fault_output_cycles = 0;
    clk_cycles(8);
    repeat (3) @(posedge pclk);
  endtask

  task automatic run_scenario(string name);
    if (name == "workload")
      test_workload();
    else if (name == "latency")
      test_latency();
    else if (name == "stagger")
      test_stagger(2);
    else if (name == "stagger_noreuse")
      test_stagger(1);
    else if (name == "stagger_shuffled")
      test_stagger(1, 1'b1);
    else if (name == "fill")
      test_fill();
    else if (name == "short")
      test_short();
    else if (name == "replay")
      test_replay();
    else if (name == "simultaneous")
      test_simultaneous();
    else if (name == "uncorrectable")
      test_uncorrectable();
    else if (name == "weight")
      test_weight();
    else if (name == "weight_fence")
      test_weight_fence();
    else if (name == "wrap")
      test_wrap();
    else if (name == "reset_clk")
      test_reset_clk();
    else if (name == "reset_apb")
      test_reset_apb();
    else if (name == "refill_held")
      test_refill_held();
    else if (name == "clear_broadcast")
      test_clear_broadcast();
    else if (name == "reset_short")
      test_reset_short();
    else if (name == "weight_reload")
      test_weight_reload();
    else if (name == "drain_order")
      test_drain_order();
    else if (name == "drain_rate")
      test_drain_rate();
    else if (name == "dual_fault")
      test_dual_fault();
    else if (name == "clear_in_flight")
      test_clear_in_flight();
    else if (name == "drain_held")
      test_drain_held();
    else if (name == "weight_window")
      test_weight_window();
    else if (name == "first_behind_last")
      test_first_behind_last();
    else if (name == "restart_before_clear")
      test_restart_before_clear();
    else if (name == "replay_limit_lowered")
      test_replay_limit_lowered();
    else if (name == "inject_weight_idle")
      test_inject_weight_idle();
    else if (name == "latency_older_replay")
      test_latency_older_replay();
    else if (name == "rate_new_weights")
      test_rate_new_weights();
    else if (name == "rate_weight_placement")
      test_rate_weight_placement();
    else if (name == "rate_output_tiles")
      test_rate_output_tiles();
    else if (name == "rate_output_tiles_new_weights")
      test_rate_output_tiles_new_weights();
    else if (name == "rate_new_weights_stagger")
      test_rate_new_weights_stagger();
    else if (name == "rate_new_weights_middle")
      test_rate_new_weights_middle();
    else
      fail($sformatf("unknown test %s", name));
  endtask

  // MAIN
  real watchdog_end_ns = 0.0;

  initial begin
    int seed = 1;
    string run_name = "workload";
    string scenarios [$];
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("perturb=%s", perturb));
    void'($urandom(seed));
    if (run_name == "review")
      scenarios = '{"latency", "refill_held", "reset_short", "weight_reload", "drain_order", "drain_held",
                    "weight_window", "first_behind_last"};
    else if (run_name == "rates")
      scenarios = '{"drain_rate", "rate_new_weights", "rate_output_tiles", "rate_output_tiles_new_weights",
                    "rate_new_weights_middle"};
    else if (run_name == "rate_weight_placement")
      scenarios = '{"rate_weight_placement", "rate_new_weights_stagger"};
    else if (run_name == "weight")
      scenarios = '{"weight", "weight_fence"};
    else if (run_name == "faults")
      scenarios = '{"uncorrectable", "clear_broadcast", "dual_fault", "clear_in_flight", "restart_before_clear",
                    "replay_limit_lowered", "inject_weight_idle", "latency_older_replay"};
    else
      scenarios = '{run_name};
    test_name = scenarios[0];

    // reset_short places its rst_n pulse against pclk edges that are 10 ns apart
    if (run_name != "workload" && run_name != "review")
      pclk_period_ns = 10.03;
    for (int t = 0; t < TILES; t++) begin
      model.expected_count[t] = 0;
      model.committed[t] = 0;
      model.lenient[t] = 1'b0;
      model.dropping[t] = 1'b0;
      replay_pulses[t] = 0;
      uncorrectable_cycles[t] = 0;
      last_pass_drained[t] = -1;
      drain_pointer[t] = -1;
      drained_order[t] = -1;
    end
    // Each scenario has 400 us of simulated time, wrap 2500 us.
    watchdog_end_ns = 400000.0;
    fork
      forever begin
        #1000.0;
        if ($realtime > watchdog_end_ns) begin
          fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none

    initial_reset();
    foreach (scenarios[i]) begin
      int errors_before;
      errors_before = errors;
      if (i > 0)
        scenario_reset();
      test_name = scenarios[i];
      watchdog_end_ns = $realtime + ((test_name == "wrap") ? 2500000.0 : 400000.0);
      check_register_map();
      run_scenario(test_name);
      if (scenarios.size() > 1)
        $display("scenario %s ended at %t with %0d errors", test_name, $realtime, errors - errors_before);
    end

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
