// Eight-row systolic array of processing elements with their residue lanes.
module mxu_pe_array #(
  parameter int COLS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ROWS FROM THE FEEDER, SKEWED
  input  logic [63:0]          feed_act,       // row r in [8r+7:8r]
  input  logic [15:0]          feed_residue,   // row r in [2r+1:2r]
  input  logic [7:0]           feed_bank,
  input  logic [7:0]           feed_valid,
  input  logic                 feed_epoch,     // aligned with row 7

  // SHADOW WEIGHT LOAD
  input  logic                 load_valid,
  input  logic [2:0]           load_col,
  input  logic                 load_bank,
  input  logic [63:0]          load_data,      // row r in [8r+7:8r]

  // FAULT INJECTION
  input  logic                 inject_load,
  input  logic [1:0]           inject_mode,
  input  logic [1:0]           inject_target,
  input  logic [2:0]           inject_col,
  input  logic [2:0]           inject_row,
  input  logic [4:0]           inject_bit,

  // COLUMN OUTPUTS
  output logic [COLS-1:0]      col_valid,
  output logic [COLS-1:0]      col_epoch,
  output logic [24*COLS-1:0]   col_sum,        // column c in [24c+23:24c]
  output logic [2*COLS-1:0]    col_pred,       // column c in [2c+1:2c]
  output logic [COLS-1:0]      col_weight_error
);

  localparam int ROWS = 8;

  // LOAD DECODE
  logic [1:0] load_residue [ROWS];
  logic [COLS-1:0] load_hit0;
  logic [COLS-1:0] load_hit1;

  for (genvar r = 0; r < ROWS; r++) begin : g_load_mod3
    mxu_mod3 #(
      .WIDTH  (8),
      .SIGNED (1'b1)
    ) u_mod3 (
      .value   (load_data[8*r +: 8]),
      .residue (load_residue[r])
    );
  end

  for (genvar c = 0; c < COLS; c++) begin : g_load_hit
    assign load_hit0[c] = load_valid & (load_col == 3'(c)) & ~load_bank;
    assign load_hit1[c] = load_valid & (load_col == 3'(c)) & load_bank;
  end

  // INJECTION SETTING
  // A weight flip lands in both banks of the PE one cycle after the setting, and a once
  // flip stays armed until a vector has met it there. While armed, every weight loaded
  // into the PE is flipped as well, because a load ahead of the next vector would
  // otherwise erase the flip.
  logic       inject_once;
  logic       inject_persist;
  logic       inject_weight_pending;
  logic       weight_hit;
  logic [1:0] target;
  logic [2:0] target_col;
  logic [2:0] target_row;
  logic [4:0] target_bit;
  logic       inject_on;
  logic       sum_hit_any;
  logic       pred_hit_any;
  logic [7:0] weight_mask;
  logic [23:0] sum_mask;
  logic [1:0] pred_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_once <= 1'b0;
      inject_persist <= 1'b0;
      inject_weight_pending <= 1'b0;
    end else if (inject_load) begin
      inject_once <= (inject_mode == 2'd1);
      inject_persist <= (inject_mode == 2'd2);
      inject_weight_pending <= (inject_mode == 2'd1 || inject_mode == 2'd2) && (inject_target == 2'd2);
    end else begin
      inject_weight_pending <= 1'b0;
      if (weight_hit | sum_hit_any | pred_hit_any) begin
        inject_once <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_load) begin
      target <= inject_target;
      target_col <= inject_col;
      target_row <= inject_row;
      target_bit <= inject_bit;
    end
  end

  assign inject_on = inject_once | inject_persist;
  assign weight_mask = (target_bit < 5'd8) ? (8'd1 << target_bit[2:0]) : 8'd0;
  assign sum_mask = (target_bit < 5'd24) ? (24'd1 << target_bit) : 24'd0;
  assign pred_mask = (target_bit < 5'd2) ? (2'd1 << target_bit[0]) : 2'd0;

  // ARRAY WIRING
  logic [7:0]  act      [ROWS][COLS];
  logic        bank     [ROWS][COLS];
  logic        valid    [ROWS][COLS];
  logic [1:0]  residue  [ROWS][COLS];
  logic [7:0]  weight   [ROWS][COLS];
  logic [23:0] sum      [ROWS][COLS];
  logic [1:0]  pred     [ROWS][COLS];
  logic        flag     [ROWS][COLS];
  logic        epoch_act [COLS];   // beside row 7
  logic [COLS-1:0] sum_hit;
  logic [COLS-1:0] pred_hit;
  logic [ROWS*COLS-1:0] weight_met;

  for (genvar c = 0; c < COLS; c++) begin : g_col
    logic gclk_bank0;
    logic gclk_bank1;
    logic flip_col;

    // Both banks of the column open for a weight flip as well as a load.
    assign flip_col = inject_weight_pending & (target_col == 3'(c));

    mxu_icg u_icg_bank0 (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load_hit0[c] | flip_col),
      .scan_en (scan_en),
      .gclk    (gclk_bank0)
    );

    mxu_icg u_icg_bank1 (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load_hit1[c] | flip_col),
      .scan_en (scan_en),
      .gclk    (gclk_bank1)
    );

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [7:0]  act_in;
      logic        bank_in;
      logic        valid_in;
      logic [1:0]  residue_in;
      logic [23:0] sum_in;
      logic [1:0]  pred_in;
      logic        flag_in;
      logic        here;

      if (c == 0) begin : g_left
        assign act_in = feed_act[8*r +: 8];
        assign bank_in = feed_bank[r];
        assign valid_in = feed_valid[r];
        assign residue_in = feed_residue[2*r +: 2];
      end else begin : g_inner
        assign act_in = act[r][c-1];
        assign bank_in = bank[r][c-1];
        assign valid_in = valid[r][c-1];
        assign residue_in = residue[r][c-1];
      end

      if (r == 0) begin : g_top
        assign sum_in = 24'd0;
        assign pred_in = 2'd0;
        assign flag_in = 1'b0;
      end else begin : g_below
        assign sum_in = sum[r-1][c];
        assign pred_in = pred[r-1][c];
        assign flag_in = flag[r-1][c];
      end

      assign here = (target_row == 3'(r)) & (target_col == 3'(c));
      assign weight_met[ROWS*c + r] = here & valid[r][c];

      mxu_pe u_pe (
        .clk           (clk),
        .rst_n         (rst_n),
        .gclk_bank0    (gclk_bank0),
        .gclk_bank1    (gclk_bank1),
        .load_bank0    (load_hit0[c]),
        .load_bank1    (load_hit1[c]),
        .load_weight   (load_data[8*r +: 8]),
        .inject_flip   (inject_weight_pending & here),
        .inject_reload ((inject_once | inject_persist) & ~inject_weight_pending & (target == 2'd2) & here),
        .inject_mask   (weight_mask),
        .act_in        (act_in),
        .bank_in       (bank_in),
        .valid_in      (valid_in),
        .act_out       (act[r][c]),
        .bank_out      (bank[r][c]),
        .valid_out     (valid[r][c]),
        .weight_used   (weight[r][c]),
        .sum_in        (sum_in),
        .sum_out       (sum[r][c])
      );

      mxu_residue_lane u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .gclk_bank0   (gclk_bank0),
        .gclk_bank1   (gclk_bank1),
        .load_bank0   (load_hit0[c]),
        .load_bank1   (load_hit1[c]),
        .load_residue (load_residue[r]),
        .residue_in   (residue_in),
        .residue_out  (residue[r][c]),
        .bank         (bank[r][c]),
        .valid        (valid[r][c]),
        .weight_used  (weight[r][c]),
        .pred_in      (pred_in),
        .flag_in      (flag_in),
        .pred_out     (pred[r][c]),
        .flag_out     (flag[r][c])
      );
    end

    // BOTTOM ROW TAGS
    // Valid and epoch leave with the sum two stages after row 7's activation.
    logic epoch_product;
    logic epoch_sum;
    logic valid_product;
    logic valid_sum;

    if (c == 0) begin : g_epoch_left
      always_ff @(posedge clk) begin
        epoch_act[c] <= feed_epoch;
      end
    end else begin : g_epoch_inner
      always_ff @(posedge clk) begin
        epoch_act[c] <= epoch_act[c-1];
      end
    end

    always_ff @(posedge clk) begin
      epoch_product <= epoch_act[c];
      epoch_sum <= epoch_product;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_product <= 1'b0;
        valid_sum <= 1'b0;
      end else begin
        valid_product <= valid[ROWS-1][c];
        valid_sum <= valid_product;
      end
    end

    // BOTTOM OUTPUT AND INJECTION
    assign sum_hit[c] = inject_on & (target == 2'd0) & (target_col == 3'(c)) & valid_sum;
    assign pred_hit[c] = inject_on & (target == 2'd1) & (target_col == 3'(c)) & valid_sum;

    assign col_valid[c] = valid_sum;
    assign col_epoch[c] = epoch_sum;
    assign col_sum[24*c +: 24] = sum[ROWS-1][c] ^ (sum_hit[c] ? sum_mask : 24'd0);
    assign col_pred[2*c +: 2] = pred[ROWS-1][c] ^ (pred_hit[c] ? pred_mask : 2'd0);
    assign col_weight_error[c] = flag[ROWS-1][c];
  end

  assign sum_hit_any = |sum_hit;
  assign pred_hit_any = |pred_hit;

  // A vector in the PE's activation stage meets the flip once it has landed.
  assign weight_hit = inject_once & (target == 2'd2) & ~inject_weight_pending & (|weight_met);

endmodule
