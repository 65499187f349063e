// Falun-MXU cluster: eight tiles with fill, drain, APB registers and fault reporting.
module falun_mxu (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [7:0]   fill_dest,
  input  logic [1:0]   fill_kind,
  input  logic [9:0]   fill_addr,
  input  logic         fill_last,

  // DRAIN
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic [2:0]   drain_tile,
  output logic [6:0]   drain_row,
  output logic         drain_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // FAULTS
  output logic         fault_correctable,
  output logic         fault_uncorrectable,
  output logic [7:0]   fault_tile,
  output logic [7:0]   fault_replay,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,      // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,
  input  logic [7:0]   tile_scan_in,
  output logic [63:0]  tile_scan_out
);

  // RESET SYNCHRONISERS
  logic clk_rst_n;
  logic pclk_rst_n;
  logic clk_prst_n;

  mxu_reset_sync u_clk_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (clk_rst_n)
  );

  mxu_reset_sync u_pclk_reset (
    .clk       (pclk),
    .test_mode (test_mode),
    .rst_in_n  (presetn),
    .rst_out_n (pclk_rst_n)
  );

  // presetn also resets the clk half of the crossing
  mxu_reset_sync u_crossing_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (presetn),
    .rst_out_n (clk_prst_n)
  );

  // RESET TREE
  // One register for each region of the spine takes the synchronised clk reset, so that
  // the long spine carries only a few loads and each region resets from a local register.
  // The tiles register the reset inside. The copies are kept apart in synthesis. The two
  // port skid buffers assert their reset straight from the synchroniser, so fill_ready and
  // drain_valid fall on the same edge as before, and are released with the north strip.
  logic       west_rst_n;      // register bank, crossing and fault logic
  logic       north_rst_n;     // port buffers and the roots of the fill and drain trees
  logic       port_rst_n;
  logic [3:0] column_rst_n;    // fill, drain and status registers of each tile column

  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n <= clk_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    north_rst_n <= clk_rst_n;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_reset
    (* keep *)
    always_ff @(posedge clk) begin
      column_rst_n[c] <= clk_rst_n;
    end
  end

  assign port_rst_n = clk_rst_n & north_rst_n;

  // TILE SIGNALS
  logic [7:0]            tile_fill_valid;
  logic [7:0][1:0]       tile_fill_kind;
  logic [7:0][9:0]       tile_fill_addr;
  logic [7:0][127:0]     tile_fill_data;
  logic [7:0]            tile_fill_credit;
  logic [7:0]            tile_drain_valid;
  logic [7:0][127:0]     tile_drain_data;
  logic [7:0][6:0]       tile_drain_row;
  logic [7:0]            tile_drain_last;
  logic [7:0]            tile_drain_credit;
  logic [3:0]            replay_limit;
  logic [7:0]            inject_valid;
  logic [1:0]            inject_mode;
  logic [1:0]            inject_target;
  logic [2:0]            inject_col;
  logic [2:0]            inject_row;
  logic [4:0]            inject_bit;
  logic [7:0]            tile_clear;
  logic [7:0]            tile_busy;
  logic [7:0]            tile_commit;
  logic [7:0][5:0]       tile_latency;
  logic [7:0]            tile_correctable;
  logic [7:0]            tile_uncorrectable;

  // TILE STATUS REGISTERS
  // One stage for each tile sits in the spine beside it, so that no status or error
  // wire runs to the west end of the spine unregistered.
  logic [7:0]      status_busy;
  logic [7:0]      status_commit;
  logic [7:0][5:0] status_latency;
  logic [7:0]      status_correctable;
  logic [7:0]      status_uncorrectable;

  for (genvar t = 0; t < 8; t++) begin : g_status
    always_ff @(posedge clk) begin
      if (!column_rst_n[t % 4]) begin
        status_busy[t] <= 1'b0;
        status_commit[t] <= 1'b0;
        status_latency[t] <= '0;
        status_correctable[t] <= 1'b0;
        status_uncorrectable[t] <= 1'b0;
      end else begin
        status_busy[t] <= tile_busy[t];
        status_commit[t] <= tile_commit[t];
        status_latency[t] <= tile_latency[t];
        status_correctable[t] <= tile_correctable[t];
        status_uncorrectable[t] <= tile_uncorrectable[t];
      end
    end
  end

  // FILL PATH
  logic fill_last_taken;

  mxu_fill u_fill (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .port_rst_n   (port_rst_n),
    .column_rst_n (column_rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_dest    (fill_dest),
    .fill_kind    (fill_kind),
    .fill_addr    (fill_addr),
    .fill_last    (fill_last),
    .last_taken   (fill_last_taken),
    .tile_valid   (tile_fill_valid),
    .tile_kind    (tile_fill_kind),
    .tile_addr    (tile_fill_addr),
    .tile_data    (tile_fill_data),
    .tile_credit  (tile_fill_credit),
    .tile_fault   (status_uncorrectable)
  );

  // DRAIN PATH
  mxu_drain u_drain (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .port_rst_n   (port_rst_n),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .tile_valid   (tile_drain_valid),
    .tile_data    (tile_drain_data),
    .tile_row     (tile_drain_row),
    .tile_last    (tile_drain_last),
    .tile_credit  (tile_drain_credit),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_tile   (drain_tile),
    .drain_row    (drain_row),
    .drain_last   (drain_last)
  );

  // APB REGISTER BANK
  logic [3:0]  config_replay_limit;
  logic        config_written;
  logic        request;
  logic        request_write;
  logic [5:0]  request_index;
  logic [17:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        clk_in_reset;

  mxu_regs u_regs (
    .pclk           (pclk),
    .rst_n          (pclk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .replay_limit   (config_replay_limit),
    .config_written (config_written),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_rdata (response_rdata),
    .clk_in_reset   (clk_in_reset)
  );

  // CROSSING
  logic        access;
  logic        access_write;
  logic [5:0]  access_index;
  logic [17:0] access_wdata;
  logic [31:0] access_rdata;

  mxu_cdc u_cdc (
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .config_value   (config_replay_limit),
    .config_written (config_written),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_rdata (response_rdata),
    .clk_in_reset   (clk_in_reset),
    .clk            (clk),
    .clk_rst_n      (west_rst_n),
    .clk_prst_n     (clk_prst_n),
    .replay_limit   (replay_limit),
    .access         (access),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // CLK-SIDE REGISTERS
  logic [7:0]       uncorrectable;
  logic [15:0]      sticky;
  logic [15:0]      sticky_clear;
  logic [7:0][23:0] replays;
  logic [7:0]       replays_clear;

  mxu_clk_regs u_clk_regs (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .access          (access),
    .write           (access_write),
    .index           (access_index),
    .wdata           (access_wdata),
    .rdata           (access_rdata),
    .inject_valid    (inject_valid),
    .inject_mode     (inject_mode),
    .inject_target   (inject_target),
    .inject_col      (inject_col),
    .inject_row      (inject_row),
    .inject_bit      (inject_bit),
    .clear           (tile_clear),
    .busy            (status_busy),
    .commit          (status_commit),
    .latency         (status_latency),
    .uncorrectable   (uncorrectable),
    .sticky          (sticky),
    .sticky_clear    (sticky_clear),
    .replays         (replays),
    .replays_clear   (replays_clear),
    .fill_last_taken (fill_last_taken)
  );

  // FAULT REPORTING
  mxu_fault u_fault (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .err_correctable     (status_correctable),
    .err_uncorrectable   (status_uncorrectable),
    .fault_correctable   (fault_correctable),
    .fault_uncorrectable (fault_uncorrectable),
    .fault_tile          (fault_tile),
    .fault_replay        (fault_replay),
    .uncorrectable       (uncorrectable),
    .sticky              (sticky),
    .sticky_clear        (sticky_clear),
    .replays             (replays),
    .replays_clear       (replays_clear)
  );

  // TILES
  // Tiles 0 to 3 form the top row from west to east and 4 to 7 the bottom row.
  mxu_tile u_tile0 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[7:0]),
    .fill_valid        (tile_fill_valid[0]),
    .fill_kind         (tile_fill_kind[0]),
    .fill_addr         (tile_fill_addr[0]),
    .fill_data         (tile_fill_data[0]),
    .fill_credit       (tile_fill_credit[0]),
    .drain_valid       (tile_drain_valid[0]),
    .drain_data        (tile_drain_data[0]),
    .drain_row         (tile_drain_row[0]),
    .drain_last        (tile_drain_last[0]),
    .drain_credit      (tile_drain_credit[0]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[0]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[0]),
    .stat_busy         (tile_busy[0]),
    .stat_commit       (tile_commit[0]),
    .stat_latency      (tile_latency[0]),
    .err_correctable   (tile_correctable[0]),
    .err_uncorrectable (tile_uncorrectable[0])
  );

  mxu_tile u_tile1 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[15:8]),
    .fill_valid        (tile_fill_valid[1]),
    .fill_kind         (tile_fill_kind[1]),
    .fill_addr         (tile_fill_addr[1]),
    .fill_data         (tile_fill_data[1]),
    .fill_credit       (tile_fill_credit[1]),
    .drain_valid       (tile_drain_valid[1]),
    .drain_data        (tile_drain_data[1]),
    .drain_row         (tile_drain_row[1]),
    .drain_last        (tile_drain_last[1]),
    .drain_credit      (tile_drain_credit[1]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[1]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[1]),
    .stat_busy         (tile_busy[1]),
    .stat_commit       (tile_commit[1]),
    .stat_latency      (tile_latency[1]),
    .err_correctable   (tile_correctable[1]),
    .err_uncorrectable (tile_uncorrectable[1])
  );

  mxu_tile u_tile2 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[23:16]),
    .fill_valid        (tile_fill_valid[2]),
    .fill_kind         (tile_fill_kind[2]),
    .fill_addr         (tile_fill_addr[2]),
    .fill_data         (tile_fill_data[2]),
    .fill_credit       (tile_fill_credit[2]),
    .drain_valid       (tile_drain_valid[2]),
    .drain_data        (tile_drain_data[2]),
    .drain_row         (tile_drain_row[2]),
    .drain_last        (tile_drain_last[2]),
    .drain_credit      (tile_drain_credit[2]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[2]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[2]),
    .stat_busy         (tile_busy[2]),
    .stat_commit       (tile_commit[2]),
    .stat_latency      (tile_latency[2]),
    .err_correctable   (tile_correctable[2]),
    .err_uncorrectable (tile_uncorrectable[2])
  );

  mxu_tile u_tile3 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[31:24]),
    .fill_valid        (tile_fill_valid[3]),
    .fill_kind         (tile_fill_kind[3]),
    .fill_addr         (tile_fill_addr[3]),
    .fill_data         (tile_fill_data[3]),
    .fill_credit       (tile_fill_credit[3]),
    .drain_valid       (tile_drain_valid[3]),
    .drain_data        (tile_drain_data[3]),
    .drain_row         (tile_drain_row[3]),
    .drain_last        (tile_drain_last[3]),
    .drain_credit      (tile_drain_credit[3]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[3]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[3]),
    .stat_busy         (tile_busy[3]),
    .stat_commit       (tile_commit[3]),
    .stat_latency      (tile_latency[3]),
    .err_correctable   (tile_correctable[3]),
    .err_uncorrectable (tile_uncorrectable[3])
  );

  mxu_tile u_tile4 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[39:32]),
    .fill_valid        (tile_fill_valid[4]),
    .fill_kind         (tile_fill_kind[4]),
    .fill_addr         (tile_fill_addr[4]),
    .fill_data         (tile_fill_data[4]),
    .fill_credit       (tile_fill_credit[4]),
    .drain_valid       (tile_drain_valid[4]),
    .drain_data        (tile_drain_data[4]),
    .drain_row         (tile_drain_row[4]),
    .drain_last        (tile_drain_last[4]),
    .drain_credit      (tile_drain_credit[4]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[4]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[4]),
    .stat_busy         (tile_busy[4]),
    .stat_commit       (tile_commit[4]),
    .stat_latency      (tile_latency[4]),
    .err_correctable   (tile_correctable[4]),
    .err_uncorrectable (tile_uncorrectable[4])
  );

  mxu_tile u_tile5 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[47:40]),
    .fill_valid        (tile_fill_valid[5]),
    .fill_kind         (tile_fill_kind[5]),
    .fill_addr         (tile_fill_addr[5]),
    .fill_data         (tile_fill_data[5]),
    .fill_credit       (tile_fill_credit[5]),
    .drain_valid       (tile_drain_valid[5]),
    .drain_data        (tile_drain_data[5]),
    .drain_row         (tile_drain_row[5]),
    .drain_last        (tile_drain_last[5]),
    .drain_credit      (tile_drain_credit[5]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[5]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[5]),
    .stat_busy         (tile_busy[5]),
    .stat_commit       (tile_commit[5]),
    .stat_latency      (tile_latency[5]),
    .err_correctable   (tile_correctable[5]),
    .err_uncorrectable (tile_uncorrectable[5])
  );

  mxu_tile u_tile6 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[55:48]),
    .fill_valid        (tile_fill_valid[6]),
    .fill_kind         (tile_fill_kind[6]),
    .fill_addr         (tile_fill_addr[6]),
    .fill_data         (tile_fill_data[6]),
    .fill_credit       (tile_fill_credit[6]),
    .drain_valid       (tile_drain_valid[6]),
    .drain_data        (tile_drain_data[6]),
    .drain_row         (tile_drain_row[6]),
    .drain_last        (tile_drain_last[6]),
    .drain_credit      (tile_drain_credit[6]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[6]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[6]),
    .stat_busy         (tile_busy[6]),
    .stat_commit       (tile_commit[6]),
    .stat_latency      (tile_latency[6]),
    .err_correctable   (tile_correctable[6]),
    .err_uncorrectable (tile_uncorrectable[6])
  );

  mxu_tile u_tile7 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in),
    .scan_out          (tile_scan_out[63:56]),
    .fill_valid        (tile_fill_valid[7]),
    .fill_kind         (tile_fill_kind[7]),
    .fill_addr         (tile_fill_addr[7]),
    .fill_data         (tile_fill_data[7]),
    .fill_credit       (tile_fill_credit[7]),
    .drain_valid       (tile_drain_valid[7]),
    .drain_data        (tile_drain_data[7]),
    .drain_row         (tile_drain_row[7]),
    .drain_last        (tile_drain_last[7]),
    .drain_credit      (tile_drain_credit[7]),
    .cfg_replay_limit  (replay_limit),
    .cfg_inject_valid  (inject_valid[7]),
    .cfg_inject_mode   (inject_mode),
    .cfg_inject_target (inject_target),
    .cfg_inject_col    (inject_col),
    .cfg_inject_row    (inject_row),
    .cfg_inject_bit    (inject_bit),
    .cfg_clear         (tile_clear[7]),
    .stat_busy         (tile_busy[7]),
    .stat_commit       (tile_commit[7]),
    .stat_latency      (tile_latency[7]),
    .err_correctable   (tile_correctable[7]),
    .err_uncorrectable (tile_uncorrectable[7])
  );

  // SCAN
  assign scan_out = 4'b0000;

endmodule
