// Mod-3 shadow of one processing element, register for register.
module mxu_residue_lane (
  input  logic       clk,
  input  logic       rst_n,

  // WEIGHT RESIDUE LOAD
  input  logic       gclk_bank0,
  input  logic       gclk_bank1,
  input  logic       load_bank0,
  input  logic       load_bank1,
  input  logic [1:0] load_residue,

  // ACTIVATION RESIDUE FROM THE LEFT
  input  logic [1:0] residue_in,
  output logic [1:0] residue_out,

  // FROM THE PROCESSING ELEMENT
  input  logic       bank,            // bank bit of the current activation
  input  logic       valid,
  input  logic [7:0] weight_used,

  // PREDICTION FROM ABOVE
  input  logic [1:0] pred_in,
  input  logic       flag_in,
  output logic [1:0] pred_out,
  output logic       flag_out
);

  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add3 = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] mul3(input logic [1:0] a, input logic [1:0] b);
    logic [3:0] product;
    product = {2'b00, a} * {2'b00, b};
    mul3 = (product >= 4'd3) ? 2'(product - 4'd3) : product[1:0];
  endfunction

  logic [1:0] weight_residue0;
  logic [1:0] weight_residue1;
  logic [1:0] weight_residue;
  logic [1:0] weight_recomputed;
  logic [1:0] act_residue;
  logic [1:0] product_residue;
  logic       product_flag;
  logic [1:0] pred;
  logic       flag;

  // WEIGHT RESIDUES
  always_ff @(posedge gclk_bank0) begin
    if (load_bank0) begin
      weight_residue0 <= load_residue;
    end
  end

  always_ff @(posedge gclk_bank1) begin
    if (load_bank1) begin
      weight_residue1 <= load_residue;
    end
  end

  // ACTIVATION STAGE
  always_ff @(posedge clk) begin
    act_residue <= residue_in;
  end

  assign weight_residue = bank ? weight_residue1 : weight_residue0;

  // WEIGHT CHECK
  mxu_mod3 #(
    .WIDTH  (8),
    .SIGNED (1'b1)
  ) u_weight_mod3 (
    .value   (weight_used),
    .residue (weight_recomputed)
  );

  // PRODUCT STAGE
  always_ff @(posedge clk) begin
    product_residue <= mul3(act_residue, weight_residue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_flag <= 1'b0;
    end else begin
      product_flag <= valid & (weight_recomputed != weight_residue);
    end
  end

  // SUM STAGE
  always_ff @(posedge clk) begin
    pred <= add3(pred_in, product_residue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= flag_in | product_flag;
    end
  end

  assign residue_out = act_residue;
  assign pred_out = pred;
  assign flag_out = flag;

endmodule
