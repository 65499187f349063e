// Stimulus builders and the bench's model of the cluster.
package mxu_bench_pkg;

  localparam int TILES = 8;
  localparam int PSUM_ROWS = 128;
  localparam int BANK_WORDS = 256;

  localparam logic [1:0] KIND_ACT = 2'd0;
  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_DESC = 2'd2;
  localparam logic [1:0] KIND_RESTART = 2'd3;

  // placements of the weight beats in put_weight_stream
  localparam int PLACE_SPREAD = 0;
  localparam int PLACE_FIRST_BEATS = 1;
  localparam int PLACE_LAST_BEATS = 2;
  localparam int PLACE_AHEAD = 3;
  localparam int PLACE_EARLY = 4;
  localparam int PLACE_MIDDLE = 5;

  typedef struct packed {
    logic         last;
    logic [7:0]   dest;
    logic [1:0]   kind;
    logic [9:0]   addr;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    int           pass_id;
    longint       order;     // the tile's commit order of the row's write
  } row_t;

  typedef struct packed {
    logic         bank;
    logic [7:0]   start;
    int           length;
    logic [255:0] weights;
    logic [6:0]   base;
    logic         first;
    logic         last;
    logic         release_words;
    int           id;
    int           done;
  } pass_t;

  typedef struct {
    int tile;
    int weight_set;
    int half;
  } weight_beat_t;

  typedef struct packed {
    logic [2:0]   tile;
    logic [6:0]   row;
    logic         last;
    logic [127:0] data;
  } logged_row_t;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] desc(bit bank, int start, int length, int weight_set, int base, bit first,
                                       bit last, bit release_words);
    return {32'h0, release_words, last, first, 7'(base), 5'(weight_set), 7'(length - 1), 8'(start), bank, 1'b1};
  endfunction

  function automatic int column_sum(logic [63:0] activation, logic [63:0] weight);
    int sum = 0;
    for (int r = 0; r < 8; r++) begin
      int a = int'($signed(activation[8*r +: 8]));
      int w = int'($signed(weight[8*r +: 8]));
      sum += a * w;
    end
    return sum;
  endfunction

  // A class keeps these out of line; as module tasks the simulator inlines them at
  // every call site, and the bench grows past what a compiler can take.
  class cluster_model;

    // Each activation word keeps the values written to it in order, because a
    // fill write to a full word waits for the release of the value before it.
    logic [63:0] act_values [TILES][2][BANK_WORDS][$];
    logic [63:0] weight_sram [TILES][128];
    logic [31:0] psum [TILES][PSUM_ROWS][4];
    pass_t       pending [TILES][$];
    row_t        expected [TILES][PSUM_ROWS][$];
    int          expected_count [TILES];
    longint      committed [TILES];
    longint      commit_order [TILES];
    bit          lenient [TILES];
    bit          dropping [TILES];
    bit          cleared [TILES];
    int          pass_counter;
    bit          log_rows;
    logged_row_t row_log [$];
    beat_t       fill_queue [$];
    longint      fill_pushed;
    longint      stream_markers [$];
    longint      pass_markers [$];     // fill_pushed at each pass's first descriptor beat

    // ordering rules of the word stream, per tile
    bit          rule_full [TILES][2][BANK_WORDS];
    bit          rule_weight [TILES][128];
    bit          hold_allowed;

    function new();
      for (int t = 0; t < TILES; t++) begin
        expected_count[t] = 0;
        committed[t] = 0;
        commit_order[t] = 0;
        lenient[t] = 1'b0;
        dropping[t] = 1'b0;
        cleared[t] = 1'b0;
      end
      pass_counter = 0;
      log_rows = 1'b0;
      fill_pushed = 0;
      hold_allowed = 1'b0;
      for (int t = 0; t < TILES; t++)
        rules_reset(t);
    endfunction

    // MODEL
    // Vectors are taken one by one, because a pass that waits for a word has
    // already committed, and may have drained, the rows before it.
    function void eval(int t);
      while (pending[t].size() > 0) begin
        pass_t p = pending[t][0];
        while (p.done < p.length) begin
          int word = (int'(p.start) + p.done) % BANK_WORDS;
          int row = (int'(p.base) + p.done) % PSUM_ROWS;
          logic [63:0] activation;
          if (act_values[t][p.bank][word].size() == 0) begin
            pending[t][0] = p;
            return;
          end
          activation = act_values[t][p.bank][word][0];
          for (int c = 0; c < 4; c++) begin
            logic [31:0] sum = column_sum(activation, p.weights[64*c +: 64]);
            psum[t][row][c] = p.first ? sum : psum[t][row][c] + sum;
          end
          if (p.release_words)
            void'(act_values[t][p.bank][word].pop_front());
          committed[t]++;
          commit_order[t]++;
          if (p.last) begin
            row_t entry;
            entry.data = {psum[t][row][3], psum[t][row][2], psum[t][row][1], psum[t][row][0]};
            entry.last = (p.done == p.length - 1);
            entry.pass_id = p.id;
            entry.order = commit_order[t];
            expected[t][row].push_back(entry);
            expected_count[t]++;
            if (log_rows)
              row_log.push_back({3'(t), 7'(row), entry.last, entry.data});
          end
          p.done++;
        end
        void'(pending[t].pop_front());
      end
    endfunction

    function void word(int t, logic [1:0] kind, int addr, logic [63:0] value);
      if (kind == KIND_ACT) begin
        act_values[t][(addr >> 8) & 1][addr & 8'hFF].push_back(value);
        eval(t);
      end else if (kind == KIND_WEIGHT) begin
        weight_sram[t][addr & 7'h7F] = value;
      end else if (kind == KIND_DESC && value[0]) begin
        pass_t p;
        int weight_set = int'(value[21:17]);
        p.bank = value[1];
        p.start = value[9:2];
        p.length = int'(value[16:10]) + 1;
        for (int c = 0; c < 4; c++)
          p.weights[64*c +: 64] = weight_sram[t][4*weight_set + c];
        p.base = value[28:22];
        p.first = value[29];
        p.last = value[30];
        p.release_words = value[31];
        p.id = pass_counter++;
        p.done = 0;
        pending[t].push_back(p);
        eval(t);
      end
    endfunction

    function void beat(beat_t b);
      int low_addr;
      int high_addr;
      if (b.kind == KIND_ACT) begin
        low_addr = int'(b.addr[8:0]);
        high_addr = int'({b.addr[8], b.addr[7:0] + 8'd1});
      end else begin
        low_addr = int'(b.addr[6:0]);
        high_addr = int'(b.addr[6:0] + 7'd1);
      end
      for (int t = 0; t < TILES; t++) begin
        if (!b.dest[t])
          continue;
        if (b.kind == KIND_RESTART) begin
          if (dropping[t] && cleared[t])
            restart_tile(t);
        end else if (!dropping[t]) begin
          word(t, b.kind, low_addr, b.data[63:0]);
          word(t, b.kind, high_addr, b.data[127:64]);
        end
      end
    endfunction

    // FAULTS
    // A tile drops every beat from its uncorrectable fault on. Once the bench has seen
    // the clear in STATUS, a restart beat makes it idle with every word and set free.
    function void tile_faulted(int t);
      dropping[t] = 1'b1;
      cleared[t] = 1'b0;
    endfunction

    function void tile_cleared(int t);
      if (dropping[t])
        cleared[t] = 1'b1;
    endfunction

    function void restart_tile(int t);
      reset_tile(t);
      dropping[t] = 1'b0;
      cleared[t] = 1'b0;
      lenient[t] = 1'b0;
    endfunction

    function void reset_tile(int t);
      rules_reset(t);
      pending[t].delete();
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < BANK_WORDS; w++)
          act_values[t][b][w].delete();
      for (int r = 0; r < PSUM_ROWS; r++)
        expected[t][r].delete();
      expected_count[t] = 0;
    endfunction

    function int outstanding_rows();
      int total = 0;
      for (int t = 0; t < TILES; t++)
        if (!lenient[t])
          total += expected_count[t];
      return total;
    endfunction

    function int waiting_passes(int t);
      return pending[t].size();
    endfunction

    // ORDERING RULES
    // A stream that breaks a rule can hang the cluster, so the builder stops the run at once.
    function void rules_reset(int t);
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < BANK_WORDS; w++)
          rule_full[t][b][w] = 1'b0;
      for (int w = 0; w < 128; w++)
        rule_weight[t][w] = 1'b0;
    endfunction

    function void rule_broken(int rule, int t, string what);
      $display("ERROR ordering rule %0d broken on tile %0d: %s", rule, t, what);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function void rules_desc(int t, logic [63:0] value);
      bit bank = value[1];
      int start = int'(value[9:2]);
      int length = int'(value[16:10]) + 1;
      int weight_set = int'(value[21:17]);
      if (!value[0])
        return;
      for (int c = 0; c < 4; c++)
        if (!rule_weight[t][4 * weight_set + c])
          rule_broken(3, t, $sformatf("pass names weight set %0d before word %0d of it is written", weight_set, c));
      for (int i = 0; i < length; i++) begin
        int w = (start + i) % BANK_WORDS;
        if (!rule_full[t][bank][w] && !hold_allowed)
          rule_broken(1, t, $sformatf("pass reads bank %0d word %0d, which is not written ahead of it", bank, w));
      end
      if (value[31])
        for (int i = 0; i < length; i++)
          rule_full[t][bank][(start + i) % BANK_WORDS] = 1'b0;
    endfunction

    // Rule 4 only allows a weight set to be written again, so no stream can break it.
    function void rules_beat(beat_t b);
      for (int t = 0; t < TILES; t++) begin
        if (!b.dest[t] || dropping[t])
          continue;
        case (b.kind)
          KIND_ACT:
            for (int h = 0; h < 2; h++) begin
              int w = (int'(b.addr[7:0]) + h) % BANK_WORDS;
              if (rule_full[t][b.addr[8]][w])
                rule_broken(2, t, $sformatf("bank %0d word %0d written again before a releasing pass reads it",
                                            b.addr[8], w));
              rule_full[t][b.addr[8]][w] = 1'b1;
            end
          KIND_WEIGHT: begin
            rule_weight[t][b.addr[6:0]] = 1'b1;
            rule_weight[t][7'(b.addr[6:0] + 7'd1)] = 1'b1;
          end
          KIND_DESC: begin
            rules_desc(t, b.data[63:0]);
            rules_desc(t, b.data[127:64]);
          end
          default: ;
        endcase
      end
    endfunction

    // BUILDERS
    function void put(logic [7:0] dest, logic [1:0] kind, logic [9:0] addr, logic [127:0] data,
                      logic last = 1'b1);
      beat_t b;
      b.last = last;
      b.dest = dest;
      b.kind = kind;
      b.addr = addr;
      b.data = data;
      rules_beat(b);
      fill_queue.push_back(b);
      fill_pushed++;
      beat(b);
    endfunction

    function void put_weight_beat(int t, int weight_set, int half);
      logic [9:0] addr = {3'($urandom), 7'(4 * weight_set + 2 * half)};
      put(8'(1 << t), KIND_WEIGHT, addr, {random_word(), random_word()}, 1'(half));
    endfunction

    function void put_weights(int t, int weight_set);
      put_weight_beat(t, weight_set, 0);
      put_weight_beat(t, weight_set, 1);
    endfunction

    function void put_acts(logic [7:0] dest, bit bank, int first_word, int count);
      for (int i = 0; i < count; i += 2) begin
        logic [9:0] addr = {1'($urandom), bank, 8'(first_word + i)};
        put(dest, KIND_ACT, addr, {random_word(), random_word()}, 1'(i + 2 >= count));
      end
    endfunction

    function void put_desc(logic [7:0] dest, logic [63:0] low, logic [63:0] high = 64'h0);
      put(dest, KIND_DESC, 10'($urandom), {high, low}, 1'b1);
    endfunction

    function void put_restart(logic [7:0] dest);
      put(dest, KIND_RESTART, 10'($urandom), {random_word(), random_word()}, 1'b1);
    endfunction

    // Beats with an empty mask hold back the beats behind them by one port cycle each.
    function void put_spacers(int count);
      for (int i = 0; i < count; i++)
        put(8'h00, KIND_ACT, 10'($urandom), {random_word(), random_word()}, 1'b0);
    endfunction

    // Fills a pass's words except the last pair, so that the pass stops before its
    // last vector until release_stalled_pass sends that pair. This is the only stream
    // that may send a descriptor ahead of its words (rule 1), and it never releases them.
    function void put_stalled_pass(int t, bit bank, int start, int length, int weight_set, int base);
      put_acts(8'(1 << t), bank, start, length - 1);
      hold_allowed = 1'b1;
      put_desc(8'(1 << t), desc(bank, start, length, weight_set, base, 1'b1, 1'b1, 1'b0));
      hold_allowed = 1'b0;
    endfunction

    function void release_stalled_pass(int t, bit bank, int start, int length);
      put_acts(8'(1 << t), bank, start + length - 1, 2);
    endfunction

    // Passes alternate banks and halves, so pass j + 4 reads the words that pass j
    // released. Each refill follows the descriptor three passes later, and tile t
    // starts an output tile at pass 0 and every group_length passes from stagger_from + t.
    // With reuse above 1, each group of reuse passes reads the same words with different
    // weight sets, and only the last pass of a group releases them.
    function bit stream_first(int j, int t, int stagger_from, int group_length);
      if (j == 0)
        return 1'b1;
      if (stagger_from < 0)
        return (j % group_length) == 0;
      return j >= stagger_from + t && ((j - stagger_from - t) % group_length) == 0;
    endfunction

    // One descriptor beat for each group of tiles that share the pass's first and last
    // flags, in the order of each group's lowest tile or in random order.
    function void put_pass_descs(int j, int passes, int stagger_from, int group_length, bit bank, int start,
                                 int length, int weight_set, int base, bit release_words, bit shuffle = 1'b0);
      bit first_flags [TILES];
      bit last_flags [TILES];
      bit done [TILES];
      logic [7:0] masks [$];
      for (int t = 0; t < TILES; t++) begin
        first_flags[t] = stream_first(j, t, stagger_from, group_length);
        last_flags[t] = (j == passes - 1) || stream_first(j + 1, t, stagger_from, group_length);
        done[t] = 1'b0;
      end
      for (int t = 0; t < TILES; t++) begin
        if (!done[t]) begin
          logic [7:0] mask = '0;
          for (int u = t; u < TILES; u++)
            if (first_flags[u] == first_flags[t] && last_flags[u] == last_flags[t]) begin
              mask[u] = 1'b1;
              done[u] = 1'b1;
            end
          masks.push_back(mask);
        end
      end

      if (shuffle)
        for (int i = masks.size() - 1; i > 0; i--) begin
          int k = $urandom_range(i);
          logic [7:0] swap = masks[i];
          masks[i] = masks[k];
          masks[k] = swap;
        end

      foreach (masks[i]) begin
        int t = 0;
        while (!masks[i][t])
          t++;
        put_desc(masks[i], desc(bank, start, length, weight_set, base, first_flags[t], last_flags[t], release_words));
      end
    endfunction

    // With alternate_rows set, output tiles of a stream without stagger alternate between
    // rows 0 to 63 and 64 to 127, and shuffle sends a pass's descriptor beats in random order.
    function void put_stream(int passes, int length, int stagger_from, int group_length, int sets = 8, int reuse = 1,
                             bit alternate_rows = 1'b0, bit shuffle = 1'b0);
      stream_markers.delete();
      pass_markers.delete();
      for (int j = 0; j < passes; j++) begin
        int g = j / reuse;
        if (g >= 4 && j % reuse == 0) begin
          stream_markers.push_back(fill_pushed);
          put_acts(8'hFF, 1'((g - 4) % 2), ((g - 4) / 2 % 2) * length, length);
        end
        pass_markers.push_back(fill_pushed);
        put_pass_descs(j, passes, stagger_from, group_length, 1'(g % 2), (g / 2 % 2) * length, length, j % sets,
                       alternate_rows ? 64 * (j / group_length % 2) : 0, j % reuse == reuse - 1, shuffle);
      end
    endfunction

    // Pass k reads bank k mod 2 with release, behind the broadcast beats that refill its
    // words and the two beats of each tile's weight set. Its words start at 0, or with
    // windows at 2 at length in every other pair of passes, as in put_stream. The weight
    // beats of set k mod 4 go evenly among the refill beats, the last right behind the last
    // one (PLACE_SPREAD), one after each of the first or the last 16 refill beats, one
    // after each of the first 16 of the middle 32 refill beats in even passes and of the
    // last 16 in odd ones (PLACE_MIDDLE), in one burst ahead of the refill, or spread
    // among the refill of the pass before (PLACE_EARLY). Pass 0 has its weights spread,
    // so that every tile's first beat is an activation beat. Output tiles of group_length
    // passes (0 for one over the whole stream) may be staggered or alternate between row
    // ranges as in put_stream, and shuffle sends a pass's descriptor beats in random order.
    function void put_weight_stream(int passes, int placement, int length = 128, int windows = 1, int group_length = 0,
                                    int stagger_from = -1, bit alternate_rows = 1'b0, bit shuffle = 1'b0);
      int group = (group_length > 0) ? group_length : passes;
      int refill_beats = length / 2;
      pass_markers.delete();
      for (int k = 0; k < passes; k++) begin
        int sets [$];
        weight_beat_t beats [$];
        int spacing;
        int start = (k / 2 % windows) * length;
        int place = (k == 0 && placement != PLACE_EARLY) ? PLACE_SPREAD : placement;
        int bunch_from = -1;
        if (placement != PLACE_EARLY)
          sets.push_back(k % 4);
        else if (k == 0)
          sets = '{0, 1};
        else if (k + 1 < passes)
          sets.push_back((k + 1) % 4);
        foreach (sets[i])
          for (int t = 0; t < TILES; t++)
            for (int half = 0; half < 2; half++)
              beats.push_back('{t, sets[i], half});
        spacing = (beats.size() > 0) ? refill_beats / beats.size() : refill_beats;

        // first refill beat of a bunch, one weight beat behind each
        case (place)
          PLACE_FIRST_BEATS: bunch_from = 0;
          PLACE_LAST_BEATS: bunch_from = refill_beats - TILES * 2;
          PLACE_MIDDLE: bunch_from = (k % 2 == 0) ? refill_beats / 4 : refill_beats * 3 / 4 - TILES * 2;
          default: ;
        endcase

        while (place == PLACE_AHEAD && beats.size() > 0)
          put_next_weight(beats);
        for (int i = 0; i < refill_beats; i++) begin
          bit spread = (place == PLACE_SPREAD || place == PLACE_EARLY) && (i + 1) % spacing == 0;
          bit bunched = bunch_from >= 0 && i >= bunch_from;
          put_acts(8'hFF, 1'(k % 2), start + 2 * i, 2);
          if ((spread || bunched) && beats.size() > 0)
            put_next_weight(beats);
        end
        pass_markers.push_back(fill_pushed);
        put_pass_descs(k, passes, stagger_from, group, 1'(k % 2), start, length, k % 4,
                       alternate_rows ? 64 * (k / group % 2) : 0, 1'b1, shuffle);
      end
    endfunction

    function void put_next_weight(ref weight_beat_t beats [$]);
      weight_beat_t next = beats.pop_front();
      put_weight_beat(next.tile, next.weight_set, next.half);
    endfunction

  endclass

endpackage
