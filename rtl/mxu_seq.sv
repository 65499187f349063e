// Tile sequencer: pass queue, vector issue, weight loads and replay.
module mxu_seq #(
  parameter int COLS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [3:0]  cfg_replay_limit,
  input  logic        cfg_clear,

  // FILL STAGES AND INPUT BUFFER
  input  logic        weight_valid,
  input  logic [6:0]  weight_addr,
  input  logic [63:0] weight_data,
  output logic        weight_ready,
  input  logic [1:0]  weight_pending,      // weight words staged after this cycle
  input  logic [1:0]  weight_held,         // weight words staged now
  input  logic        desc_valid,
  input  logic [63:0] desc_data,           // high descriptor in [63:32]
  output logic        desc_ready,
  input  logic        act_written,
  input  logic [1:0]  act_pending,         // activation words staged after this cycle
  input  logic [1:0]  act_held,            // activation words staged now
  input  logic [8:0]  act_held_addr,       // bank and word of the first of them
  input  logic        restart_beat,        // a restart beat leaves the input buffer

  // FEEDER
  output logic        issue_valid,
  output logic        issue_bank,
  output logic [7:0]  issue_word,
  output logic        issue_weight_bank,
  output logic        issue_epoch,
  output logic [6:0]  issue_row,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_end,
  output logic        query_bank,
  output logic [7:0]  query_word,
  input  logic        query_full,
  output logic        release_valid,
  output logic        release_bank,
  output logic [7:0]  release_word,
  output logic        free_all,

  // ROW FLAGS AND DRAIN
  output logic [6:0]  query_issue_row,     // candidate's next row if this cycle issues
  input  logic        query_issue_busy,
  output logic [6:0]  query_hold_row,      // and if it does not
  input  logic        query_hold_busy,
  output logic        mark_valid,
  output logic [6:0]  mark_row,
  output logic        clear_marks,
  output logic        abort_all,
  input  logic [1:0]  drain_slots,

  // WEIGHT LOADS INTO THE ARRAY
  output logic        load_valid,
  output logic [2:0]  load_col,
  output logic        load_bank,
  output logic [63:0] load_data,

  // ACCUMULATOR
  input  logic        commit_valid,
  input  logic        replay,

  // STATUS
  output logic        passes_queued,
  output logic        faulted,
  output logic        fill_drop,           // every fill beat is taken and dropped
  output logic        correctable,
  output logic [5:0]  latency
);

  localparam int SLOTS = 4;
  localparam int FREE_LINE = 15;

  // PASS QUEUE
  // A pass holds its slot until its last vector commits. Slot parity picks the array
  // weight bank, so consecutive passes alternate banks.
  logic       slot_bank    [SLOTS];
  logic [7:0] slot_start   [SLOTS];
  logic [6:0] slot_length  [SLOTS];    // vectors minus one
  logic [4:0] slot_set     [SLOTS];
  logic [6:0] slot_base    [SLOTS];
  logic       slot_first   [SLOTS];
  logic       slot_last    [SLOTS];
  logic       slot_release [SLOTS];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       push;
  logic       push_low;
  logic       push_high;
  logic       pop;
  logic [2:0] count_next;
  logic [1:0] tail_next;
  logic [SLOTS-1:0] slot_used;

  // A beat pushes its low descriptor and then its high one, and waits until the queue
  // has room for every one with valid set.
  logic       low_valid;
  logic       high_valid;
  logic [2:0] room;
  logic [2:0] needed;

  assign low_valid = desc_data[0];
  assign high_valid = desc_data[32];
  assign room = 3'd4 - count;
  assign needed = 3'(low_valid) + 3'(high_valid);
  assign desc_ready = (needed <= room) & ~faulted;
  assign push_low = desc_valid & desc_ready & low_valid;
  assign push_high = desc_valid & desc_ready & high_valid;
  assign push = push_low | push_high;
  assign tail_next = tail + 2'(push_low);

  always_ff @(posedge clk) begin
    if (push_low) begin
      slot_bank[tail] <= desc_data[1];
      slot_start[tail] <= desc_data[9:2];
      slot_length[tail] <= desc_data[16:10];
      slot_set[tail] <= desc_data[21:17];
      slot_base[tail] <= desc_data[28:22];
      slot_first[tail] <= desc_data[29];
      slot_last[tail] <= desc_data[30];
      slot_release[tail] <= desc_data[31];
    end
    if (push_high) begin
      slot_bank[tail_next] <= desc_data[33];
      slot_start[tail_next] <= desc_data[41:34];
      slot_length[tail_next] <= desc_data[48:42];
      slot_set[tail_next] <= desc_data[53:49];
      slot_base[tail_next] <= desc_data[60:54];
      slot_first[tail_next] <= desc_data[61];
      slot_last[tail_next] <= desc_data[62];
      slot_release[tail_next] <= desc_data[63];
    end
  end

  // ENTERING DESCRIPTORS
  // A descriptor is seen by the weight load and the issue candidate in the cycle that it
  // is pushed. It arrives right behind the last activations of its pass, so waiting for
  // the slot registers would cost an issue cycle at every pass switch.
  logic [SLOTS-1:0] entering;
  logic [SLOTS-1:0] present;
  logic [4:0]       entering_set [SLOTS];

  // The candidate reads a slot through its view. A slot that is not in use shows the
  // descriptor that would enter it, and the candidate uses it only once that descriptor
  // has entered, so the issue lookups do not wait for the push decision. The candidate
  // only ever views an unused slot at the tail, where the low word enters if it is valid
  // and the high word otherwise.
  logic [SLOTS-1:0] view_bank;
  logic [7:0]       view_start [SLOTS];
  logic [6:0]       view_base  [SLOTS];
  logic             fresh_bank;
  logic [7:0]       fresh_start;
  logic [6:0]       fresh_base;

  for (genvar s = 0; s < SLOTS; s++) begin : g_entering
    logic low;

    assign low = push_low && tail == 2'(s);
    assign entering[s] = low || (push_high && tail_next == 2'(s));
    assign present[s] = slot_used[s] | entering[s];
    assign entering_set[s] = low ? desc_data[21:17] : desc_data[53:49];

    assign view_bank[s] = slot_used[s] ? slot_bank[s] : fresh_bank;
    assign view_start[s] = slot_used[s] ? slot_start[s] : fresh_start;
    assign view_base[s] = slot_used[s] ? slot_base[s] : fresh_base;
  end

  assign fresh_bank = low_valid ? desc_data[1] : desc_data[33];
  assign fresh_start = low_valid ? desc_data[9:2] : desc_data[41:34];
  assign fresh_base = low_valid ? desc_data[28:22] : desc_data[60:54];

  // Slots in use are kept as flags beside the pointers, so that the views and the issue
  // lookups start from flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n || abort_all) begin
      slot_used <= '0;
    end else begin
      slot_used <= (slot_used & ~(SLOTS'(pop) << head)) | entering;
    end
  end

  // STAGE FENCES
  // A descriptor can leave the input buffer while words that came before it still sit
  // in the fill stages. Its pass then waits to issue a vector whose activation word is
  // still staged, and to load until the weight words have been written, so that it
  // never reads the old data. A fenced pass does not hold back the weight words ahead
  // of it either.
  logic [1:0] act_fence    [SLOTS];
  logic [1:0] weight_fence [SLOTS];
  logic       weight_write;

  for (genvar s = 0; s < SLOTS; s++) begin : g_fence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_fence[s] <= '0;
        weight_fence[s] <= '0;
      end else if (entering[s]) begin
        act_fence[s] <= act_pending;
        weight_fence[s] <= weight_pending;
      end else begin
        if (act_written && act_fence[s] != 2'd0) begin
          act_fence[s] <= act_fence[s] - 2'd1;
        end
        if (weight_write && weight_fence[s] != 2'd0) begin
          weight_fence[s] <= weight_fence[s] - 2'd1;
        end
      end
    end
  end

  assign count_next = count + 3'(push_low) + 3'(push_high) - 3'(pop);
  assign passes_queued = (count != 3'd0);

  // REPLAY DECISION
  // The accumulator's replay flag is registered once more here, so that the commit of
  // the vector ahead of the failing one has been counted. The limit is a bound, not a
  // value to meet, because CONFIG can lower it below the replays already made. The count
  // then stops at the limit and never wraps.
  logic       replay_seen;
  logic       replay_act;
  logic [3:0] replay_count;
  logic       replay_limit_hit;
  logic       restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seen <= 1'b0;
    end else begin
      replay_seen <= replay;
    end
  end

  assign replay_act = replay_seen & ~faulted;
  assign replay_limit_hit = (replay_count >= cfg_replay_limit);
  assign restart = replay_act & ~replay_limit_hit;
  assign abort_all = replay_act & replay_limit_hit;
  assign clear_marks = restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
    end else if (abort_all || commit_valid) begin
      replay_count <= '0;
    end else if (restart) begin
      replay_count <= replay_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correctable <= 1'b0;
      free_all <= 1'b0;
    end else begin
      correctable <= restart;
      free_all <= abort_all;
    end
  end

  // FAULT CLEAR AND RESTART BEAT
  // A clear acts once the aborted vectors have left the pipeline. The last of them was
  // issued before the abort and reaches the commit stage 18 cycles after its issue, so
  // the clear waits SETTLE cycles and is held if it comes earlier. The tile then drops
  // fill beats until a restart beat leaves its input buffer, since the clear cannot be
  // aligned with the fill stream.
  localparam int SETTLE = 20;

  logic [4:0] settle;
  logic       clear_pending;
  logic       clear_done;
  logic       restart_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (abort_all) begin
      settle <= 5'(SETTLE);
    end else if (settle != 5'd0) begin
      settle <= settle - 1'b1;
    end
  end

  assign clear_done = faulted & (cfg_clear | clear_pending) & (settle == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faulted <= 1'b0;
      clear_pending <= 1'b0;
      restart_wait <= 1'b0;
    end else begin
      if (abort_all) begin
        faulted <= 1'b1;
      end else if (clear_done) begin
        faulted <= 1'b0;
      end
      clear_pending <= faulted & ~clear_done & (clear_pending | cfg_clear);
      if (clear_done) begin
        restart_wait <= 1'b1;
      end else if (restart_beat) begin
        restart_wait <= 1'b0;
      end
    end
  end

  assign fill_drop = faulted | restart_wait;

  // COMMIT
  logic [6:0] commit_index;
  logic       commit_done;

  assign commit_done = commit_valid & (commit_index == slot_length[head]);
  assign pop = commit_done;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_all) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      commit_index <= '0;
    end else begin
      if (push) begin
        tail <= tail_next + 2'(push_high);
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count_next;
      if (commit_done) begin
        commit_index <= '0;
      end else if (commit_valid) begin
        commit_index <= commit_index + 1'b1;
      end
    end
  end

  // Words are freed one cycle after their vector commits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= commit_valid & slot_release[head];
    end
  end

  // First uncommitted vector of the oldest pass, for releases and for a restart.
  logic [7:0] rewind_word;
  logic [6:0] rewind_row;

  always_ff @(posedge clk) begin
    release_bank <= slot_bank[head];
    rewind_word <= slot_start[head] + {1'b0, commit_index};
    rewind_row <= slot_base[head] + commit_index;
  end

  assign release_word = rewind_word;

  // WEIGHT LOADS
  // Loads run column by column, one SRAM read a cycle, into the bank of the pass. A pass
  // may load once it is the oldest or the next, so the bank's previous user has committed.
  logic [1:0]       load_ptr;
  logic [1:0]       load_distance;
  logic [SLOTS-1:0] loaded;
  logic             load_start;
  logic             loading;
  logic [2:0]       loading_col;
  logic             loading_bank;
  logic [4:0]       loading_set;
  logic             load_free;
  logic             read_valid;
  logic [2:0]       read_col;
  logic             read_bank;
  logic [63:0]      sram_rdata;

  assign load_distance = load_ptr - head;
  assign load_free = ~loading | (loading_col == 3'(COLS - 1));
  logic [1:0]       load_fence;

  // A pass that enters in this cycle is fenced by the words staged now, so the test below
  // means the same as for a fence register. The last fenced word may be written in the
  // cycle of the decision, since the SRAM is read one cycle later.
  assign load_fence = entering[load_ptr] ? weight_held : weight_fence[load_ptr];
  assign load_start = load_free & present[load_ptr] & (load_distance < 2'd2) &
                      ((load_fence == 2'd0) | ((load_fence == 2'd1) & weight_write)) &
                      ~replay_act & ~faulted;

  always_ff @(posedge clk) begin
    if (!rst_n || replay_act) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading <= 1'b1;
    end else if (load_free) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      loading_col <= '0;
      loading_bank <= load_ptr[0];
      loading_set <= entering[load_ptr] ? entering_set[load_ptr] : slot_set[load_ptr];
    end else begin
      loading_col <= loading_col + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort_all) begin
      load_ptr <= '0;
      loaded <= '0;
    end else if (restart) begin
      load_ptr <= head;
      loaded <= '0;
    end else begin
      if (load_start) begin
        load_ptr <= load_ptr + 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (load_start && load_ptr == 2'(s)) begin
          loaded[s] <= 1'b1;
        end else if (pop && head == 2'(s)) begin
          loaded[s] <= 1'b0;
        end
      end
    end
  end

  // WEIGHT SRAM
  // Loads have the port. A weight fill waits while any queued or running pass ahead of
  // it names its set.
  logic set_named;

  always_comb begin
    set_named = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_used[s] && weight_fence[s] == 2'd0 && slot_set[s] == weight_addr[6:2]) begin
        set_named = 1'b1;
      end
    end
  end

  assign weight_ready = ~loading & ~set_named & ~faulted;
  assign weight_write = weight_valid & weight_ready;

  mxu_sram_sp128x64 u_weights (
    .clk   (clk),
    .ce    (~test_mode & (loading | weight_write)),
    .we    (~loading),
    .addr  (loading ? {loading_set, loading_col[1:0]} : weight_addr),
    .wdata (weight_data),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_valid <= loading;
      load_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_col <= loading_col;
    read_bank <= loading_bank;
    load_col <= read_col;
    load_bank <= read_bank;
    load_data <= sram_rdata;
  end

  // ISSUE CANDIDATE
  // The next vector's word and row are kept in registers so that the full-flag and row
  // lookups start from flip-flops.
  logic [1:0]  issue_slot;
  logic [6:0]  issue_index;
  logic        candidate;
  logic        rewind;
  logic [7:0]  candidate_word;
  logic [6:0]  candidate_row;
  logic [6:0]  row_if_issue;
  logic [6:0]  row_if_hold;
  logic        row_busy_ahead;
  logic        candidate_end;
  logic [1:0]  next_slot;
  logic        epoch;
  logic        drain_hold;
  logic        do_issue;
  logic [FREE_LINE-1:0] free_line;

  assign next_slot = issue_slot + 1'b1;
  assign candidate_end = (issue_index == slot_length[issue_slot]);

  // FULL FLAG AHEAD
  // word_full is the full flag of the candidate word, looked up in the cycle that the
  // word was loaded, so the issue decision does not wait for the 256-to-1 lookup. Each
  // cycle looks up the word that the candidate will hold next if it issues: the next
  // word of the pass, or the first word of the next pass at a pass switch. A word that
  // reads full stays full until its pass commits it, so a set flag is held while the
  // candidate waits, and a clear one is looked up again.
  logic       word_full;
  logic [1:0] start_slot;
  logic       start_bank;
  logic [7:0] start_word;

  assign start_slot = candidate ? next_slot : issue_slot;
  assign start_bank = view_bank[start_slot];
  assign start_word = view_start[start_slot];

  always_comb begin
    if (rewind) begin
      query_bank = slot_bank[issue_slot];
      query_word = rewind_word;
    end else if (!candidate || (word_full && candidate_end)) begin
      query_bank = start_bank;
      query_word = start_word;
    end else if (!word_full) begin
      query_bank = slot_bank[issue_slot];
      query_word = candidate_word;
    end else begin
      query_bank = slot_bank[issue_slot];
      query_word = candidate_word + 1'b1;
    end
  end

  // An issue is held for a drain read when fewer free read slots are on their way than
  // rows that hold a credit, so every held slot finds a row to drain. The free slots in
  // the line are counted in a register beside it, which keeps the count off the issue
  // decision.
  logic [3:0] free_count;

  // Held slots are taken only when this count wraps. Every tile leaves reset in the same
  // cycle, so the count runs in step across the cluster and tiles that drain together hold
  // the same cycles. A tile that held alone would fall a cycle behind the broadcast refill
  // and cost every other tile that cycle too. Eight is the port's round-robin over the
  // tiles, so one held slot in eight cycles keeps up with a tile's share of the port.
  logic [2:0] hold_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_phase <= '0;
    end else begin
      hold_phase <= hold_phase + 1'b1;
    end
  end

  assign drain_hold = (hold_phase == 3'd0) & ({2'b00, drain_slots} > free_count);

  // While its fence is up, every word of the pass has been written except those still in
  // the activation stage, so only a vector that reads one of those waits. This keeps the
  // fill's full-flag lookup, which decides each stage write, off the issue decision.
  logic       act_clear;
  logic [8:0] candidate_key;
  logic [8:0] held_next;
  logic       held_hit;

  assign candidate_key = {slot_bank[issue_slot], candidate_word};
  assign held_next = {act_held_addr[8], act_held_addr[7:0] + 8'd1};
  assign held_hit = ((act_held != 2'd0) & (act_held_addr == candidate_key)) |
                    ((act_held == 2'd2) & (held_next == candidate_key));
  assign act_clear = (act_fence[issue_slot] == 2'd0) | ~held_hit;
  assign do_issue = candidate & loaded[issue_slot] & act_clear & word_full & ~row_busy_ahead & ~drain_hold &
                    ~replay_act & ~faulted;

  // A restart takes its candidate from the rewind registers one cycle later, once they
  // hold the commit count of the restart cycle. The weight reload takes longer anyway.
  always_ff @(posedge clk) begin
    if (!rst_n || abort_all) begin
      issue_slot <= '0;
      issue_index <= '0;
      candidate <= 1'b0;
      rewind <= 1'b0;
    end else if (restart) begin
      issue_slot <= head;
      issue_index <= commit_index;
      candidate <= 1'b0;
      rewind <= 1'b1;
    end else if (rewind) begin
      candidate <= 1'b1;
      rewind <= 1'b0;
    end else if (do_issue && candidate_end) begin
      issue_slot <= next_slot;
      issue_index <= '0;
      candidate <= present[next_slot];
    end else if (do_issue) begin
      issue_index <= issue_index + 1'b1;
    end else if (!candidate) begin
      candidate <= present[issue_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rewind) begin
      candidate_word <= rewind_word;
    end else if (do_issue && candidate_end) begin
      candidate_word <= view_start[next_slot];
    end else if (do_issue) begin
      candidate_word <= candidate_word + 1'b1;
    end else if (!candidate) begin
      candidate_word <= view_start[issue_slot];
    end
  end

  // A rewind or an empty candidate never issues, so the row for an issue needs only the
  // next row of the pass or the base of the next pass.
  assign row_if_issue = candidate_end ? view_base[next_slot] : candidate_row + 1'b1;

  always_comb begin
    if (rewind) begin
      row_if_hold = rewind_row;
    end else if (!candidate) begin
      row_if_hold = view_base[issue_slot];
    end else begin
      row_if_hold = candidate_row;
    end
  end

  always_ff @(posedge clk) begin
    candidate_row <= do_issue ? row_if_issue : row_if_hold;
  end

  // ROW FLAG AHEAD
  // The drain controller looks up both rows that the candidate can hold next, and the
  // registered issue decision picks one result in the next cycle, so neither 128-to-1
  // lookup waits for do_issue. A last-pass vector issued in this cycle is not in its flags
  // or its issue-register bypass yet, so it is added to the issue case. A row freed at
  // this edge only waits one cycle more.
  logic busy_if_issue;
  logic busy_if_hold;

  assign query_issue_row = row_if_issue;
  assign query_hold_row = row_if_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_if_hold <= 1'b1;
    end else begin
      busy_if_hold <= query_hold_busy;
    end
  end

  always_ff @(posedge clk) begin
    busy_if_issue <= query_issue_busy | (slot_last[issue_slot] & (row_if_issue == candidate_row));
  end

  assign row_busy_ahead = issue_valid ? busy_if_issue : busy_if_hold;

  // The flag is loaded whenever candidate_word is, from the lookup of the same word.
  always_ff @(posedge clk) begin
    if (!rst_n || abort_all || restart) begin
      word_full <= 1'b0;
    end else if (do_issue || !candidate || !word_full) begin
      word_full <= query_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (replay_act) begin
      epoch <= ~epoch;
    end
  end

  // ISSUE REGISTERS
  logic free_slot;

  assign free_slot = ~do_issue | slot_first[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      free_line <= '0;
      free_count <= '0;
    end else begin
      issue_valid <= do_issue;
      free_line <= {free_line[FREE_LINE-2:0], free_slot};
      free_count <= free_count + 4'(free_slot) - 4'(free_line[FREE_LINE-1]);
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= slot_bank[issue_slot];
    issue_word <= candidate_word;
    issue_weight_bank <= issue_slot[0];
    issue_epoch <= epoch;
    issue_row <= candidate_row;
    issue_first <= slot_first[issue_slot];
    issue_last <= slot_last[issue_slot];
    issue_end <= candidate_end;
  end

  // The row mark is taken from the issue registers, a cycle after the issue decision.
  assign mark_valid = issue_valid & issue_last;
  assign mark_row = issue_row;

  // LATENCY
  // Counted from the first read of vector 0 of the latest pass to its commit, so a replay
  // of that vector adds to it. A replay issues vector 0 of the older passes again, so only
  // a pass behind the tracked one, by distance from the head, takes the tracking.
  logic       track;
  logic [1:0] track_slot;
  logic [5:0] track_count;
  logic       track_start;
  logic       track_done;
  logic       issue_newer;

  assign issue_newer = 2'(issue_slot - head) > 2'(track_slot - head);
  assign track_start = do_issue & (issue_index == 7'd0) & (~track | issue_newer);
  assign track_done = track & commit_valid & (commit_index == 7'd0) & (track_slot == head);

  always_ff @(posedge clk) begin
    if (!rst_n || abort_all) begin
      track <= 1'b0;
    end else if (track_start) begin
      track <= 1'b1;
    end else if (track_done) begin
      track <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (track_start) begin
      track_slot <= issue_slot;
      track_count <= '0;
    end else if (track_count != 6'd63) begin
      track_count <= track_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= '0;
    end else if (track_done) begin
      latency <= track_count;
    end
  end

endmodule
