// One hardened tile: input buffer, sequencer, feeder, PE array, checker and drain.
module mxu_tile #(
  parameter int COLS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out,

  // FILL
  input  logic                 fill_valid,
  input  logic [1:0]           fill_kind,
  input  logic [9:0]           fill_addr,
  input  logic [127:0]         fill_data,
  output logic                 fill_credit,

  // DRAIN
  output logic                 drain_valid,
  output logic [32*COLS-1:0]   drain_data,
  output logic [6:0]           drain_row,
  output logic                 drain_last,
  input  logic                 drain_credit,

  // CONFIGURATION
  input  logic [3:0]           cfg_replay_limit,
  input  logic                 cfg_inject_valid,
  input  logic [1:0]           cfg_inject_mode,
  input  logic [1:0]           cfg_inject_target,
  input  logic [2:0]           cfg_inject_col,
  input  logic [2:0]           cfg_inject_row,
  input  logic [4:0]           cfg_inject_bit,
  input  logic                 cfg_clear,

  // STATUS
  output logic                 stat_busy,
  output logic                 stat_commit,
  output logic [5:0]           stat_latency,
  output logic                 err_correctable,
  output logic                 err_uncorrectable
);

  // RESET REGISTER
  // The port is registered once here, and this register drives every synchronous reset
  // of the tile and the reset term of its clock gates.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after synthesis, so scan_in is left open here.
  assign scan_out = 8'd0;

  // INPUT REGISTERS
  logic        fill_valid_q;
  logic [1:0]  fill_kind_q;
  logic [9:0]  fill_addr_q;
  logic [127:0] fill_data_q;
  logic [3:0]  replay_limit_q;
  logic        clear_q;
  logic        inject_valid_q;
  logic [1:0]  inject_mode_q;
  logic [1:0]  inject_target_q;
  logic [2:0]  inject_col_q;
  logic [2:0]  inject_row_q;
  logic [4:0]  inject_bit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
      clear_q <= 1'b0;
      inject_valid_q <= 1'b0;
      replay_limit_q <= 4'd3;
    end else begin
      fill_valid_q <= fill_valid;
      clear_q <= cfg_clear;
      inject_valid_q <= cfg_inject_valid;
      replay_limit_q <= cfg_replay_limit;
    end
  end

  always_ff @(posedge clk) begin
    fill_kind_q <= fill_kind;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
    inject_mode_q <= cfg_inject_mode;
    inject_target_q <= cfg_inject_target;
    inject_col_q <= cfg_inject_col;
    inject_row_q <= cfg_inject_row;
    inject_bit_q <= cfg_inject_bit;
  end

  // The injection setting waits one more cycle so that the datapath clock is open for it.
  logic        inject_load;
  logic [1:0]  inject_mode;
  logic [1:0]  inject_target;
  logic [2:0]  inject_col;
  logic [2:0]  inject_row;
  logic [4:0]  inject_bit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_load <= 1'b0;
    end else begin
      inject_load <= inject_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    inject_mode <= inject_mode_q;
    inject_target <= inject_target_q;
    inject_col <= inject_col_q;
    inject_row <= inject_row_q;
    inject_bit <= inject_bit_q;
  end

  // INPUT BUFFER
  // Six beats, two more than the eight-cycle credit loop needs at one beat every two
  // cycles. With no activation reuse the last refill word of a pass lands in the cycle of
  // the pass's last vector, and the descriptor beats right behind it must already be here.
  localparam int FILL_DEPTH = 6;

  logic         head_valid;
  logic [139:0] head_beat;
  logic [1:0]   head_kind;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   head_addr;             // bit 9 is ignored for every kind
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] head_data;
  logic         head_pop;
  logic         buffer_empty;
  logic         weight_bypass;

  mxu_fill_buffer #(
    .WIDTH (140),
    .DEPTH (FILL_DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (fill_valid_q & ~weight_bypass),
    .push_data  ({fill_kind_q, fill_addr_q, fill_data_q}),
    .head_valid (head_valid),
    .head_data  (head_beat),
    .pop        (head_pop),
    .empty      (buffer_empty)
  );

  assign {head_kind, head_addr, head_data} = head_beat;

  // BEAT DISPATCH
  // Beats leave in order. An activation or weight beat moves to its stage in one cycle,
  // and a descriptor or weight beat may leave while the activation stage still writes.
  logic fill_drop;
  logic restart_beat;
  logic act_free;
  logic act_take;
  logic weight_free;
  logic weight_take;
  logic desc_valid;
  logic desc_ready;

  assign act_take = head_valid & ~fill_drop & (head_kind == 2'd0) & act_free;
  assign weight_take = head_valid & ~fill_drop & (head_kind == 2'd1) & weight_free;
  assign desc_valid = head_valid & ~fill_drop & (head_kind == 2'd2);
  assign restart_beat = head_valid & (head_kind == 2'd3);

  // A faulted tile, and a cleared one until its restart beat, takes and drops every beat
  // so that its credits keep flowing. A restart beat always leaves at once.
  assign head_pop = head_valid & (fill_drop |
                                  act_take |
                                  weight_take |
                                  (desc_valid & desc_ready) |
                                  restart_beat);

  // WEIGHT BYPASS
  // A weight beat goes from the input register straight to a free weight stage while the
  // buffer holds activation beats only. It then overtakes nothing but activation words, and
  // it neither holds a credit nor costs the descriptor behind it a cycle at the head.
  logic [2:0] buffered_other;          // weight, descriptor and restart beats in the buffer
  logic       credit_owed;

  assign weight_bypass = fill_valid_q & (fill_kind_q == 2'd1) & (buffered_other == 3'd0) & ~fill_drop &
                         weight_free & ~credit_owed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffered_other <= '0;
    end else begin
      buffered_other <= buffered_other + 3'(fill_valid_q & ~weight_bypass & (fill_kind_q != 2'd0))
                                       - 3'(head_pop & (head_kind != 2'd0));
    end
  end

  // A bypass and a pop in one cycle return one credit a cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_credit <= 1'b0;
      credit_owed <= 1'b0;
    end else begin
      fill_credit <= head_pop | weight_bypass | credit_owed;
      credit_owed <= head_pop & (weight_bypass | credit_owed);
    end
  end

  // ACTIVATION STAGE
  logic        act_valid;
  logic        act_ready;
  logic [8:0]  act_addr;
  logic [63:0] act_data;
  logic [1:0]  act_pending;
  logic [1:0]  act_held;
  logic [8:0]  act_next_addr;

  mxu_fill_stage #(
    .ADDR_WIDTH (9),
    .WRAP_WIDTH (8)
  ) u_act_stage (
    .clk        (clk),
    .rst_n      (reset_n),
    .flush      (fill_drop),
    .load       (act_take),
    .load_addr  (head_addr[8:0]),
    .load_data  (head_data),
    .free       (act_free),
    .word_valid (act_valid),
    .word_addr  (act_addr),
    .word_data  (act_data),
    .word_taken (act_valid & act_ready),
    .next_addr  (act_next_addr),
    .pending    (act_pending),
    .held       (act_held)
  );

  // WEIGHT STAGE
  logic        weight_valid;
  logic        weight_ready;
  logic [6:0]  weight_addr;
  logic [63:0] weight_data;
  logic [1:0]  weight_pending;
  logic [1:0]  weight_held;

  mxu_fill_stage #(
    .ADDR_WIDTH (7),
    .WRAP_WIDTH (7)
  ) u_weight_stage (
    .clk        (clk),
    .rst_n      (reset_n),
    .flush      (fill_drop),
    .load       (weight_take | weight_bypass),
    .load_addr  (weight_bypass ? fill_addr_q[6:0] : head_addr[6:0]),
    .load_data  (weight_bypass ? fill_data_q : head_data),
    .free       (weight_free),
    .word_valid (weight_valid),
    .word_addr  (weight_addr),
    .word_data  (weight_data),
    .word_taken (weight_valid & weight_ready),
    .pending    (weight_pending),
    /* verilator lint_off PINCONNECTEMPTY */
    .next_addr  (),
    .held       (weight_held)
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // DATAPATH CLOCK GATE
  // Held open for 31 cycles after the last sign of work, which covers the pipeline depth.
  logic       gclk;
  logic       activity;
  logic [4:0] hold;
  logic       passes_queued;
  logic       rows_waiting;

  assign activity = fill_valid_q | ~buffer_empty | act_valid | passes_queued | rows_waiting | inject_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 5'd31;
    end else if (activity) begin
      hold <= 5'd31;
    end else if (hold != 5'd0) begin
      hold <= hold - 1'b1;
    end
  end

  mxu_icg u_icg_datapath (
    .clk     (clk),
    .rst_n   (reset_n),
    .enable  (hold != 5'd0),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // SEQUENCER
  logic        issue_valid;
  logic        issue_bank;
  logic [7:0]  issue_word;
  logic        issue_weight_bank;
  logic        issue_epoch;
  logic [6:0]  issue_row;
  logic        issue_first;
  logic        issue_last;
  logic        issue_end;
  logic        query_bank;
  logic [7:0]  query_word;
  logic        query_full;
  logic        release_valid;
  logic        release_bank;
  logic [7:0]  release_word;
  logic        free_all;
  logic [6:0]  query_issue_row;
  logic        query_issue_busy;
  logic [6:0]  query_hold_row;
  logic        query_hold_busy;
  logic        mark_valid;
  logic [6:0]  mark_row;
  logic        clear_marks;
  logic        abort_all;
  logic [1:0]  drain_slots;
  logic        load_valid;
  logic [2:0]  load_col;
  logic        load_bank;
  logic [63:0] load_data;
  logic        commit_valid;
  logic [6:0]  commit_row;
  logic        commit_last;
  logic        commit_end;
  logic [32*COLS-1:0] commit_data;
  logic        replay;

  mxu_seq #(
    .COLS (COLS)
  ) u_seq (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .cfg_replay_limit  (replay_limit_q),
    .cfg_clear         (clear_q),
    .weight_valid      (weight_valid),
    .weight_addr       (weight_addr),
    .weight_data       (weight_data),
    .weight_ready      (weight_ready),
    .weight_pending    (weight_pending),
    .weight_held       (weight_held),
    .desc_valid        (desc_valid),
    .desc_data         ({head_data[95:64], head_data[31:0]}),
    .desc_ready        (desc_ready),
    .act_written       (act_valid & act_ready),
    .act_pending       (act_pending),
    .act_held          (act_held),
    .act_held_addr     (act_addr),
    .restart_beat      (restart_beat),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_word        (issue_word),
    .issue_weight_bank (issue_weight_bank),
    .issue_epoch       (issue_epoch),
    .issue_row         (issue_row),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_end         (issue_end),
    .query_bank        (query_bank),
    .query_word        (query_word),
    .query_full        (query_full),
    .release_valid     (release_valid),
    .release_bank      (release_bank),
    .release_word      (release_word),
    .free_all          (free_all),
    .query_issue_row   (query_issue_row),
    .query_issue_busy  (query_issue_busy),
    .query_hold_row    (query_hold_row),
    .query_hold_busy   (query_hold_busy),
    .mark_valid        (mark_valid),
    .mark_row          (mark_row),
    .clear_marks       (clear_marks),
    .abort_all         (abort_all),
    .drain_slots       (drain_slots),
    .load_valid        (load_valid),
    .load_col          (load_col),
    .load_bank         (load_bank),
    .load_data         (load_data),
    .commit_valid      (commit_valid),
    .replay            (replay),
    .passes_queued     (passes_queued),
    .faulted           (err_uncorrectable),
    .fill_drop         (fill_drop),
    .correctable       (err_correctable),
    .latency           (stat_latency)
  );

  // FEEDER
  logic [63:0] feed_act;
  logic [15:0] feed_residue;
  logic [7:0]  feed_bank;
  logic [7:0]  feed_valid;
  logic        feed_epoch;

  mxu_feeder u_feeder (
    .clk               (gclk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_word        (issue_word),
    .issue_weight_bank (issue_weight_bank),
    .issue_epoch       (issue_epoch),
    .fill_valid        (act_valid),
    .fill_bank         (act_addr[8]),
    .fill_word         (act_addr[7:0]),
    .fill_data         (act_data),
    .fill_ready        (act_ready),
    .fill_next_bank    (act_next_addr[8]),
    .fill_next_word    (act_next_addr[7:0]),
    .release_valid     (release_valid),
    .release_bank      (release_bank),
    .release_word      (release_word),
    .free_all          (free_all),
    .query_bank        (query_bank),
    .query_word        (query_word),
    .query_full        (query_full),
    .feed_act          (feed_act),
    .feed_residue      (feed_residue),
    .feed_bank         (feed_bank),
    .feed_valid        (feed_valid),
    .feed_epoch        (feed_epoch)
  );

  // PE ARRAY
  // Valid and epoch leave the array with the sums, but the checker takes its own copies
  // from the tag line, so the array's are left open.
  logic [24*COLS-1:0] col_sum;
  logic [2*COLS-1:0]  col_pred;
  logic [COLS-1:0]    col_weight_error;

  mxu_pe_array #(
    .COLS (COLS)
  ) u_array (
    .clk              (gclk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .feed_act         (feed_act),
    .feed_residue     (feed_residue),
    .feed_bank        (feed_bank),
    .feed_valid       (feed_valid),
    .feed_epoch       (feed_epoch),
    .load_valid       (load_valid),
    .load_col         (load_col),
    .load_bank        (load_bank),
    .load_data        (load_data),
    .inject_load      (inject_load),
    .inject_mode      (inject_mode),
    .inject_target    (inject_target),
    .inject_col       (inject_col),
    .inject_row       (inject_row),
    .inject_bit       (inject_bit),
    /* verilator lint_off PINCONNECTEMPTY */
    .col_valid        (),
    .col_epoch        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .col_sum          (col_sum),
    .col_pred         (col_pred),
    .col_weight_error (col_weight_error)
  );

  // CHECKER AND ACCUMULATOR
  logic               read_valid;
  logic [6:0]         read_row;
  logic               read_grant;
  logic [32*COLS-1:0] read_data;

  mxu_check_acc #(
    .COLS (COLS)
  ) u_check_acc (
    .clk              (gclk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .issue_valid      (issue_valid),
    .issue_epoch      (issue_epoch),
    .issue_row        (issue_row),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_end        (issue_end),
    .col_sum          (col_sum),
    .col_pred         (col_pred),
    .col_weight_error (col_weight_error),
    .inject_load      (inject_load),
    .inject_mode      (inject_mode),
    .inject_target    (inject_target),
    .inject_col       (inject_col),
    .inject_bit       (inject_bit),
    .drain_read_valid (read_valid & ~abort_all),
    .drain_read_row   (read_row),
    .drain_read_grant (read_grant),
    .drain_read_data  (read_data),
    .commit_valid     (commit_valid),
    .commit_row       (commit_row),
    .commit_last      (commit_last),
    .commit_end       (commit_end),
    .commit_data      (commit_data),
    .replay           (replay)
  );

  // ROW FLAGS AND DRAIN
  mxu_drain_ctrl #(
    .COLS (COLS)
  ) u_drain (
    .clk              (clk),
    .rst_n            (reset_n),
    .mark_valid       (mark_valid),
    .mark_row         (mark_row),
    .commit_valid     (commit_valid),
    .commit_row       (commit_row),
    .commit_last      (commit_last),
    .commit_end       (commit_end),
    .commit_data      (commit_data),
    .clear_marks      (clear_marks),
    .abort_all        (abort_all),
    .query_issue_row  (query_issue_row),
    .query_issue_busy (query_issue_busy),
    .query_hold_row   (query_hold_row),
    .query_hold_busy  (query_hold_busy),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_slots       (drain_slots),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .credit_in        (drain_credit),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_row        (drain_row),
    .drain_last       (drain_last),
    .waiting          (rows_waiting)
  );

  // STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_busy <= 1'b0;
      stat_commit <= 1'b0;
    end else begin
      stat_busy <= passes_queued | rows_waiting;
      stat_commit <= commit_valid;
    end
  end

endmodule
