// INT8 weight-stationary processing element with two weight banks.
module mxu_pe (
  input  logic        clk,
  input  logic        rst_n,

  // WEIGHT LOAD
  input  logic        gclk_bank0,     // gated clock of bank 0
  input  logic        gclk_bank1,     // gated clock of bank 1
  input  logic        load_bank0,
  input  logic        load_bank1,
  input  logic [7:0]  load_weight,
  input  logic        inject_flip,    // flip the bit in both banks now
  input  logic        inject_reload,  // flip the bit in a weight being loaded
  input  logic [7:0]  inject_mask,

  // ACTIVATION FROM THE LEFT
  input  logic [7:0]  act_in,
  input  logic        bank_in,
  input  logic        valid_in,
  output logic [7:0]  act_out,
  output logic        bank_out,
  output logic        valid_out,
  output logic [7:0]  weight_used,    // weight met by the current activation

  // PARTIAL SUM FROM ABOVE
  input  logic [23:0] sum_in,
  output logic [23:0] sum_out
);

  logic [7:0]  weight0;
  logic [7:0]  weight1;
  logic [7:0]  flip_mask;
  logic [7:0]  reload_mask;
  logic [7:0]  act;
  logic        bank;
  logic        valid;
  logic [15:0] product;
  logic [23:0] sum;

  // WEIGHT REGISTERS
  assign flip_mask = inject_flip ? inject_mask : 8'd0;
  assign reload_mask = inject_reload ? inject_mask : 8'd0;

  always_ff @(posedge gclk_bank0) begin
    weight0 <= (load_bank0 ? (load_weight ^ reload_mask) : weight0) ^ flip_mask;
  end

  always_ff @(posedge gclk_bank1) begin
    weight1 <= (load_bank1 ? (load_weight ^ reload_mask) : weight1) ^ flip_mask;
  end

  // ACTIVATION STAGE
  always_ff @(posedge clk) begin
    act <= act_in;
    bank <= bank_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  assign weight_used = bank ? weight1 : weight0;

  // PRODUCT STAGE
  always_ff @(posedge clk) begin
    product <= 16'($signed(act) * $signed(weight_used));
  end

  // SUM STAGE
  always_ff @(posedge clk) begin
    sum <= sum_in + {{8{product[15]}}, product};
  end

  assign act_out = act;
  assign bank_out = bank;
  assign valid_out = valid;
  assign sum_out = sum;

endmodule
