// Toggle-handshake crossing between the APB bank on pclk and the clk domain.
module mxu_cdc (
  // PCLK HALF
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [3:0]  config_value,
  input  logic        config_written,
  input  logic        request,          // pulse, only while clk_in_reset is 0
  input  logic        request_write,
  input  logic [5:0]  request_index,
  input  logic [17:0] request_wdata,
  output logic        response,         // pulse
  output logic [31:0] response_rdata,
  output logic        clk_in_reset,

  // CLK HALF
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_prst_n,       // presetn synchronised to clk
  output logic [3:0]  replay_limit,
  output logic        access,           // pulse
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [17:0] access_wdata,
  input  logic [31:0] access_rdata
);

  localparam logic [3:0] REPLAY_LIMIT_RESET = 4'd3;

  // CLK RESET INDICATION
  // A clk reset raises a flag that is held until the pclk half has been in
  // reset. The pclk half clears its toggles one pclk cycle before it answers,
  // so no stale toggle is left when the clk half comes out of reset. A flag
  // answer still in flight from an earlier reset is waited out first.
  logic reset_flag;
  logic reset_pending;
  logic flag_synced;
  logic flag_seen;
  logic flag_answer;
  logic answer_synced;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      reset_pending <= 1'b1;
      reset_flag <= reset_flag | ~answer_synced;
    end else if (reset_flag) begin
      reset_pending <= reset_pending & ~answer_synced;
      reset_flag <= ~answer_synced;
    end else begin
      reset_flag <= reset_pending & ~answer_synced;
    end
  end

  mxu_sync u_flag_sync (
    .clk (pclk),
    .d   (reset_flag),
    .q   (flag_synced)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      flag_seen <= 1'b0;
      flag_answer <= 1'b0;
    end else begin
      flag_seen <= flag_synced;
      flag_answer <= flag_seen;
    end
  end

  mxu_sync u_answer_sync (
    .clk (clk),
    .d   (flag_answer),
    .q   (answer_synced)
  );

  assign clk_in_reset = flag_synced | flag_seen | flag_answer;

  // HALF RESETS
  logic pclk_half_rst_n;
  logic clk_half_enable;
  logic clk_toggle_rst_n;

  assign pclk_half_rst_n = pclk_rst_n & ~clk_in_reset;
  assign clk_half_enable = clk_rst_n & clk_prst_n & ~reset_pending;
  assign clk_toggle_rst_n = clk_prst_n & ~(reset_pending & answer_synced);

  // CONFIG, PCLK HALF
  // Sent again after every reset of this half, so after either domain's reset.
  logic       config_dirty;
  logic       config_toggle;
  logic [3:0] config_held;
  logic       config_seen;
  logic       config_ack_synced;
  logic       config_send;

  mxu_sync u_config_ack_sync (
    .clk (pclk),
    .d   (config_seen),
    .q   (config_ack_synced)
  );

  assign config_send = config_dirty & (config_ack_synced == config_toggle);

  always_ff @(posedge pclk) begin
    if (!pclk_half_rst_n) begin
      config_dirty <= 1'b1;
      config_toggle <= 1'b0;
    end else begin
      if (config_send) begin
        config_dirty <= config_written;
        config_toggle <= ~config_toggle;
      end else if (config_written) begin
        config_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (config_send) begin
      config_held <= config_value;
    end
  end

  // CONFIG, CLK HALF
  logic config_synced;

  mxu_sync u_config_sync (
    .clk (clk),
    .d   (config_toggle),
    .q   (config_synced)
  );

  always_ff @(posedge clk) begin
    if (!clk_toggle_rst_n) begin
      config_seen <= 1'b0;
    end else if (clk_half_enable) begin
      config_seen <= config_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      replay_limit <= REPLAY_LIMIT_RESET;
    end else if (clk_half_enable && config_synced != config_seen) begin
      replay_limit <= config_held;
    end
  end

  // ACCESS, PCLK HALF
  logic        request_toggle;
  logic        waiting;
  logic        ack_synced;
  logic        ack_toggle;
  logic [31:0] rdata_held;

  mxu_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  assign response = waiting & (ack_synced == request_toggle);
  assign response_rdata = rdata_held;

  always_ff @(posedge pclk) begin
    if (!pclk_half_rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
      waiting <= 1'b1;
    end else if (response) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (request) begin
      access_write <= request_write;
      access_index <= request_index;
      access_wdata <= request_wdata;
    end
  end

  // ACCESS, CLK HALF
  logic request_synced;

  mxu_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  assign access = clk_half_enable & (request_synced != ack_toggle);

  always_ff @(posedge clk) begin
    if (!clk_toggle_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_held <= access_rdata;
    end
  end

endmodule
