// Residue checker and 32-bit partial-sum accumulator of the tile.
module mxu_check_acc #(
  parameter int COLS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // VECTOR TAGS AT ISSUE
  input  logic                 issue_valid,
  input  logic                 issue_epoch,
  input  logic [6:0]           issue_row,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic                 issue_end,

  // COLUMN OUTPUTS OF THE ARRAY
  input  logic [24*COLS-1:0]   col_sum,
  input  logic [2*COLS-1:0]    col_pred,
  input  logic [COLS-1:0]      col_weight_error,

  // ADDER INJECTION
  input  logic                 inject_load,
  input  logic [1:0]           inject_mode,
  input  logic [1:0]           inject_target,
  input  logic [2:0]           inject_col,
  input  logic [4:0]           inject_bit,

  // DRAIN READS
  input  logic                 drain_read_valid,
  input  logic [6:0]           drain_read_row,
  output logic                 drain_read_grant,
  output logic [32*COLS-1:0]   drain_read_data,

  // COMMIT AND REPLAY
  output logic                 commit_valid,
  output logic [6:0]           commit_row,
  output logic                 commit_last,
  output logic                 commit_end,
  output logic [32*COLS-1:0]   commit_data,
  output logic                 replay
);

  localparam int LINE = 11 + COLS;           // issue to stage 15
  localparam int MACROS = (COLS + 1) / 2;

  // TAG LINE
  // Row, first and last travel beside the array so that they reach stage 15 with the sums.
  logic [LINE-1:0] line_valid;
  logic [10:0]     line_tag [LINE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_tag[0] <= {issue_epoch, issue_row, issue_first, issue_last, issue_end};
    for (int k = 1; k < LINE; k++) begin
      line_tag[k] <= line_tag[k-1];
    end
  end

  // DESKEW
  logic [23:0] sum15  [COLS];
  logic [1:0]  pred15 [COLS];
  logic        error15 [COLS];

  for (genvar c = 0; c < COLS; c++) begin : g_deskew
    localparam int DEPTH = COLS - c;

    logic [23:0] sum_stage   [DEPTH];
    logic [1:0]  pred_stage  [DEPTH];
    logic        error_stage [DEPTH];

    always_ff @(posedge clk) begin
      sum_stage[0] <= col_sum[24*c +: 24];
      pred_stage[0] <= col_pred[2*c +: 2];
      error_stage[0] <= col_weight_error[c];
      for (int k = 1; k < DEPTH; k++) begin
        sum_stage[k] <= sum_stage[k-1];
        pred_stage[k] <= pred_stage[k-1];
        error_stage[k] <= error_stage[k-1];
      end
    end

    assign sum15[c] = sum_stage[DEPTH-1];
    assign pred15[c] = pred_stage[DEPTH-1];
    assign error15[c] = error_stage[DEPTH-1];
  end

  // STAGE 15, READ ISSUE
  logic       valid15;
  logic       epoch15;
  logic [6:0] row15;
  logic       first15;
  logic       last15;
  logic       end15;
  logic       epoch;
  logic       epoch_now;
  logic       need_read15;
  logic       ren;
  logic [6:0] raddr;
  logic [1:0] residue15 [COLS];

  assign valid15 = line_valid[LINE-1];
  assign {epoch15, row15, first15, last15, end15} = line_tag[LINE-1];

  // The epoch flips in the cycle after a mismatch, when replay is set.
  assign epoch_now = epoch ^ replay;
  assign need_read15 = valid15 & ~first15 & (epoch15 == epoch_now);
  assign drain_read_grant = drain_read_valid & ~need_read15;
  assign ren = ~test_mode & (need_read15 | drain_read_grant);
  assign raddr = need_read15 ? row15 : drain_read_row;

  for (genvar c = 0; c < COLS; c++) begin : g_residue15
    mxu_mod3 #(
      .WIDTH  (24),
      .SIGNED (1'b1)
    ) u_mod3 (
      .value   (sum15[c]),
      .residue (residue15[c])
    );
  end

  // PIPELINE REGISTERS
  logic              valid16;
  logic [6:0]        row16;
  logic              first16;
  logic              last16;
  logic              end16;
  logic [23:0]       sum16 [COLS];
  logic [1:0]        residue16 [COLS];
  logic [1:0]        pred16 [COLS];
  logic              error16 [COLS];
  logic              bypass16;
  logic [31:0]       bypass_data16 [COLS];

  logic              valid17;
  logic [6:0]        row17;
  logic              last17;
  logic              end17;
  logic [23:0]       sum17 [COLS];
  logic [2:0]        residue17 [COLS];  // one-hot, unsigned residue of the sign-extended sum
  logic [31:0]       operand17 [COLS];  // zero for a first pass

  logic              valid18;
  logic [6:0]        row18;
  logic              last18;
  logic              end18;
  logic [31:0]       result18 [COLS];
  logic [2:0]        expected18 [COLS]; // one-hot, residue the new sum must have

  // KILL AFTER A MISMATCH
  // A failure is registered in replay and removes the vectors at 16 and 17 in the next
  // cycle. This is the model's drop of every younger vector, with the failing check kept
  // off the valid bits of the earlier stages. An adder failure at 18 also stops the vector
  // at 17 from entering 18 and cuts its own write in the same cycle.
  logic live16;
  logic live17;

  assign live16 = valid16 & ~replay;
  assign live17 = valid17 & ~replay;

  // STAGE 16, VERDICT AND READ DATA
  logic [64*MACROS-1:0] rdata;
  logic [COLS-1:0]      mismatch16;
  logic                 fail16;
  logic                 forward16;
  logic [4*COLS-1:0]    forward_new16;    // one copy per byte for fanout
  logic [31:0]          operand16 [COLS];
  logic [31:0]          new17 [COLS];
  logic [2:0]           residue_onehot16 [COLS];

  for (genvar c = 0; c < COLS; c++) begin : g_stage16
    logic [2:0] adjusted;
    logic [1:0] residue_unsigned;

    assign mismatch16[c] = (residue16[c] != pred16[c]) | error16[c];

    // The 32-bit word of a negative sum exceeds it by 2^32, which is 1 mod 3.
    assign adjusted = {1'b0, residue16[c]} + {2'b00, sum16[c][23]};
    assign residue_unsigned = (adjusted >= 3'd3) ? 2'(adjusted - 3'd3) : adjusted[1:0];
    assign residue_onehot16[c] = 3'b001 << residue_unsigned;

    // Newest result first: the sum being formed at 17, the write at 18, the write seen at
    // the read's own edge, then the macro.
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign operand16[c][8*b +: 8] = first16 ? 8'd0 :
                                      (forward_new16[4*c + b] ? new17[c][8*b +: 8] :
                                      (forward16 ? result18[c][8*b +: 8] :
                                      (bypass16 ? bypass_data16[c][8*b +: 8] : rdata[32*c + 8*b +: 8])));
    end
  end

  assign fail16 = live16 & (|mismatch16);
  assign forward16 = valid18 & (row18 == row16);
  assign drain_read_data = rdata[32*COLS-1:0];

  // STAGE 17, ADD AND PREDICTED RESIDUE
  logic        inject_once;
  logic        inject_persist;
  logic [2:0]  inject_column;
  logic [31:0] inject_mask;
  logic [COLS-1:0] inject_hit;
  logic [2:0]  expected17 [COLS];

  for (genvar c = 0; c < COLS; c++) begin : g_stage17
    logic [31:0] old;
    logic [31:0] total;
    logic        carry;
    logic [2:0]  residue_old;
    logic [2:0]  residue_sum;
    logic [2:0]  x;
    logic [2:0]  y;

    assign old = operand17[c];

    mxu_prefix_add #(
      .WIDTH (32)
    ) u_add (
      .a     (old),
      .b     ({{8{sum17[c][23]}}, sum17[c]}),
      .sum   (total),
      .carry (carry)
    );

    assign inject_hit[c] = (inject_once | inject_persist) & live17 & (inject_column == 3'(c));
    assign new17[c] = total ^ (inject_hit[c] ? inject_mask : 32'd0);

    mxu_mod3_onehot #(
      .WIDTH (32)
    ) u_mod3_old (
      .value   (old),
      .residue (residue_old)
    );

    // old + S, then minus the carry out, which weighs 2^32 = 1 mod 3
    assign x = residue_old;
    assign y = residue17[c];
    assign residue_sum[0] = (x[0] & y[0]) | (x[1] & y[2]) | (x[2] & y[1]);
    assign residue_sum[1] = (x[0] & y[1]) | (x[1] & y[0]) | (x[2] & y[2]);
    assign residue_sum[2] = (x[0] & y[2]) | (x[2] & y[0]) | (x[1] & y[1]);
    assign expected17[c] = carry ? {residue_sum[0], residue_sum[2:1]} : residue_sum;
  end

  // STAGE 18, ADDER CHECK AND WRITE
  // The residue of the registered new sum is checked here, so the write enable and the
  // commit wait for the residue tree. That moves the tree out of the add's cycle.
  logic [COLS-1:0] mismatch18;
  logic            fail18;
  logic            commit18;

  for (genvar c = 0; c < COLS; c++) begin : g_stage18
    logic [2:0] residue_new;

    mxu_mod3_onehot #(
      .WIDTH (32)
    ) u_mod3_new (
      .value   (result18[c]),
      .residue (residue_new)
    );

    assign mismatch18[c] = ~|(residue_new & expected18[c]);
  end

  assign fail18 = valid18 & (|mismatch18);
  assign commit18 = valid18 & ~(|mismatch18);

  // INJECTION SETTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_once <= 1'b0;
      inject_persist <= 1'b0;
    end else if (inject_load) begin
      inject_once <= (inject_mode == 2'd1) && (inject_target == 2'd3);
      inject_persist <= (inject_mode == 2'd2) && (inject_target == 2'd3);
    end else if (|inject_hit) begin
      inject_once <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_load) begin
      inject_column <= inject_col;
      inject_mask <= 32'd1 << inject_bit;
    end
  end

  // EPOCH AND REPLAY
  // Both verdicts restart at the first uncommitted vector, which the sequencer finds from
  // its commit count, so an adder failure at 18 is older than an array failure at 16 and
  // wins. An adder failure in the cycle after a replay started joins that replay: its
  // vector was at 17 when the younger one failed, and it does not commit, so the restart
  // already begins with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      replay <= 1'b0;
    end else begin
      epoch <= epoch_now;
      replay <= fail16 | (fail18 & ~replay);
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid16 <= 1'b0;
      valid17 <= 1'b0;
      valid18 <= 1'b0;
    end else begin
      valid16 <= valid15 & (epoch15 == epoch_now);
      valid17 <= live16 & ~fail16;
      valid18 <= live17 & ~fail18;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    row16 <= row15;
    first16 <= first15;
    last16 <= last15;
    end16 <= end15;
    bypass16 <= valid18 & (row18 == row15);

    row17 <= row16;
    last17 <= last16;
    end17 <= end16;

    row18 <= row17;
    last18 <= last17;
    end18 <= end17;

    for (int k = 0; k < 4 * COLS; k++) begin
      forward_new16[k] <= valid16 & (row16 == row15);
    end

    for (int c = 0; c < COLS; c++) begin

      sum16[c] <= sum15[c];
      residue16[c] <= residue15[c];
      pred16[c] <= pred15[c];
      error16[c] <= error15[c];
      bypass_data16[c] <= result18[c];

      sum17[c] <= sum16[c];
      residue17[c] <= residue_onehot16[c];
      operand17[c] <= operand16[c];

      result18[c] <= new17[c];
      expected18[c] <= expected17[c];
    end
  end

  // PARTIAL-SUM MACROS
  // Two columns share one 64-bit macro.
  logic [64*MACROS-1:0] wdata;
  logic [64*MACROS-1:0] wmask;

  always_comb begin
    wdata = '0;
    wmask = '0;
    for (int c = 0; c < COLS; c++) begin
      wdata[32*c +: 32] = result18[c];
      wmask[32*c +: 32] = '1;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mxu_sram_1r1w128x64 u_psum (
      .clk   (clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata[64*m +: 64]),
      .wen   (~test_mode & commit18),
      .waddr (row18),
      .wdata (wdata[64*m +: 64]),
      .wmask (wmask[64*m +: 64])
    );
  end

  // COMMIT
  assign commit_valid = commit18;
  assign commit_row = row18;
  assign commit_last = last18;
  assign commit_end = end18;
  assign commit_data = wdata[32*COLS-1:0];

endmodule
