// Activation feeder with two ping-pong banks, residues and row skew.
module mxu_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ISSUE FROM THE SEQUENCER
  input  logic        issue_valid,
  input  logic        issue_bank,          // activation bank read
  input  logic [7:0]  issue_word,
  input  logic        issue_weight_bank,   // weight bank the vector uses
  input  logic        issue_epoch,

  // FILL WRITE
  input  logic        fill_valid,
  input  logic        fill_bank,
  input  logic [7:0]  fill_word,
  input  logic [63:0] fill_data,
  output logic        fill_ready,
  input  logic        fill_next_bank,      // word the fill presents next cycle
  input  logic [7:0]  fill_next_word,

  // WORD OWNERSHIP
  input  logic        release_valid,
  input  logic        release_bank,
  input  logic [7:0]  release_word,
  input  logic        free_all,
  input  logic        query_bank,
  input  logic [7:0]  query_word,
  output logic        query_full,

  // ROWS INTO THE ARRAY, SKEWED
  output logic [63:0] feed_act,            // row r in [8r+7:8r]
  output logic [15:0] feed_residue,        // row r in [2r+1:2r]
  output logic [7:0]  feed_bank,
  output logic [7:0]  feed_valid,
  output logic        feed_epoch           // aligned with row 7
);

  localparam int ROWS = 8;

  // FULL FLAGS
  logic [255:0] full0;
  logic [255:0] full1;
  logic         fill_write;
  logic         fill_target_full;
  logic         fill_next_full;
  logic         fill_next_written;
  logic         read_conflict;

  // The fill's flag is looked up a cycle ahead, so the 256-to-1 lookup ends at a
  // register. A word released at that edge only waits one cycle more; a word
  // written at that edge reads as full.
  assign fill_next_full = fill_next_bank ? full1[fill_next_word] : full0[fill_next_word];
  assign fill_next_written = fill_write & (fill_bank == fill_next_bank) & (fill_word == fill_next_word);

  always_ff @(posedge clk) begin
    if (!rst_n || free_all) begin
      fill_target_full <= 1'b1;
    end else begin
      fill_target_full <= fill_next_full | fill_next_written;
    end
  end

  assign read_conflict = issue_valid & (issue_bank == fill_bank);
  assign fill_ready = ~fill_target_full & ~read_conflict & ~free_all;
  assign fill_write = fill_valid & fill_ready;
  assign query_full = query_bank ? full1[query_word] : full0[query_word];

  always_ff @(posedge clk) begin
    if (!rst_n || free_all) begin
      full0 <= '0;
      full1 <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (fill_write && !fill_bank && fill_word == 8'(i)) begin
          full0[i] <= 1'b1;
        end else if (release_valid && !release_bank && release_word == 8'(i)) begin
          full0[i] <= 1'b0;
        end
        if (fill_write && fill_bank && fill_word == 8'(i)) begin
          full1[i] <= 1'b1;
        end else if (release_valid && release_bank && release_word == 8'(i)) begin
          full1[i] <= 1'b0;
        end
      end
    end
  end

  // ACTIVATION BANKS
  // The read has the port; a fill to the same bank is held off by fill_ready.
  logic        read0;
  logic        read1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;

  assign read0 = issue_valid & ~issue_bank;
  assign read1 = issue_valid & issue_bank;

  mxu_sram_sp256x64 u_bank0 (
    .clk   (clk),
    .ce    (~test_mode & (read0 | (fill_write & ~fill_bank))),
    .we    (~read0),
    .addr  (read0 ? issue_word : fill_word),
    .wdata (fill_data),
    .rdata (rdata0)
  );

  mxu_sram_sp256x64 u_bank1 (
    .clk   (clk),
    .ce    (~test_mode & (read1 | (fill_write & fill_bank))),
    .we    (~read1),
    .addr  (read1 ? issue_word : fill_word),
    .wdata (fill_data),
    .rdata (rdata1)
  );

  // READ STAGE
  logic        read_valid;
  logic        read_bank;
  logic        read_weight_bank;
  logic        read_epoch;
  logic [63:0] word;
  logic [15:0] word_residue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= issue_bank;
    read_weight_bank <= issue_weight_bank;
    read_epoch <= issue_epoch;
  end

  assign word = read_bank ? rdata1 : rdata0;

  for (genvar r = 0; r < ROWS; r++) begin : g_residue
    mxu_mod3 #(
      .WIDTH  (8),
      .SIGNED (1'b1)
    ) u_mod3 (
      .value   (word[8*r +: 8]),
      .residue (word_residue[2*r +: 2])
    );
  end

  // CONTROL DELAY LINE
  // Stage k holds the vector tag k cycles after the read stage, so row r
  // takes its tag from stage r.
  logic [ROWS-1:0] tag_valid;
  logic [ROWS-1:0] tag_bank;
  logic [ROWS-1:0] tag_epoch;

  assign tag_valid[0] = read_valid;
  assign tag_bank[0] = read_weight_bank;
  assign tag_epoch[0] = read_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[ROWS-1:1] <= '0;
    end else begin
      tag_valid[ROWS-1:1] <= tag_valid[ROWS-2:0];
    end
  end

  always_ff @(posedge clk) begin
    tag_bank[ROWS-1:1] <= tag_bank[ROWS-2:0];
    tag_epoch[ROWS-1:1] <= tag_epoch[ROWS-2:0];
  end

  assign feed_valid = tag_valid;
  assign feed_bank = tag_bank;
  assign feed_epoch = tag_epoch[ROWS-1];

  // ROW SKEW
  // Row 0 goes straight from the SRAM to PE (0, 0); row r passes r registers.
  for (genvar r = 0; r < ROWS; r++) begin : g_skew
    logic [7:0] act_stage     [r + 1];
    logic [1:0] residue_stage [r + 1];

    assign act_stage[0] = word[8*r +: 8];
    assign residue_stage[0] = word_residue[2*r +: 2];

    for (genvar k = 1; k <= r; k++) begin : g_stage
      always_ff @(posedge clk) begin
        act_stage[k] <= act_stage[k-1];
        residue_stage[k] <= residue_stage[k-1];
      end
    end

    assign feed_act[8*r +: 8] = act_stage[r];
    assign feed_residue[2*r +: 2] = residue_stage[r];
  end

endmodule
