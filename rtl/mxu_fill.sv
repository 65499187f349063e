// Fill path from the fabric port to the eight tiles, with per-tile credits.
module mxu_fill (
  input  logic                  clk,
  input  logic                  rst_n,

  // FABRIC PORT
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [127:0]          fill_data,
  input  logic [7:0]            fill_dest,
  input  logic [1:0]            fill_kind,
  input  logic [9:0]            fill_addr,
  input  logic                  fill_last,
  output logic                  last_taken,   // a beat with fill_last was taken

  // TILES
  output logic [7:0]            tile_valid,
  output logic [7:0][1:0]       tile_kind,
  output logic [7:0][9:0]       tile_addr,
  output logic [7:0][63:0]      tile_data,
  input  logic [7:0]            tile_credit
);

  localparam int BEAT_WIDTH = 148;
  localparam logic [1:0] KIND_ACT = 2'd0;
  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // RESET HOLD
  // fill_ready rises on the fifth clk edge after rst_n rises: two for the
  // synchroniser and two more here.
  logic [1:0] hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 2'b00;
    end else begin
      hold <= {hold[0], 1'b1};
    end
  end

  // NORTH EDGE SKID BUFFER
  logic                  head_valid;
  logic                  head_pop;
  logic [BEAT_WIDTH-1:0] head;
  logic [127:0]          head_data;
  logic [7:0]            head_dest;
  logic [1:0]            head_kind;
  logic [9:0]            head_addr;

  mxu_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (hold[1]),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   ({fill_addr, fill_kind, fill_dest, fill_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  assign head_data = head[127:0];
  assign head_dest = head[135:128];
  assign head_kind = head[137:136];
  assign head_addr = head[147:138];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= fill_valid & fill_ready & fill_last;
    end
  end

  // CREDITS
  logic [7:0]      credit_return;
  logic [7:0][3:0] credit;
  logic [7:0]      credit_ok;
  logic            send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= tile_credit;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_credit
    logic taken;

    assign taken = send & head_dest[t];
    assign credit_ok[t] = ~head_dest[t] | (credit[t] != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[t] <= 4'd8;
      end else if (taken && !credit_return[t]) begin
        credit[t] <= credit[t] - 4'd1;
      end else if (!taken && credit_return[t]) begin
        credit[t] <= credit[t] + 4'd1;
      end
    end
  end

  // SPLIT
  // Kind 3 and an empty mask are taken from the port and dropped here.
  logic       high_word;
  logic       drop;
  logic [9:0] high_addr;
  logic [9:0] word_addr;

  assign drop = (head_kind == KIND_RESERVED) | (head_dest == 8'd0);
  assign send = head_valid & ~drop & (&credit_ok);
  assign head_pop = head_valid & (drop | (send & high_word));

  always_comb begin
    high_addr = head_addr;
    if (head_kind == KIND_ACT) begin
      high_addr[7:0] = head_addr[7:0] + 8'd1;
    end else if (head_kind == KIND_WEIGHT) begin
      high_addr[6:0] = head_addr[6:0] + 7'd1;
    end
  end

  assign word_addr = high_word ? high_addr : head_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_word <= 1'b0;
    end else if (head_pop) begin
      high_word <= 1'b0;
    end else if (send) begin
      high_word <= 1'b1;
    end
  end

  // SPINE TREE
  // The root sits at the spine centre and one register per half feeds the
  // four tiles of that half.
  logic [7:0]  root_valid;
  logic [1:0]  root_kind;
  logic [9:0]  root_addr;
  logic [63:0] root_data;
  logic [3:0]  west_valid;
  logic [1:0]  west_kind;
  logic [9:0]  west_addr;
  logic [63:0] west_data;
  logic [3:0]  east_valid;
  logic [1:0]  east_kind;
  logic [9:0]  east_addr;
  logic [63:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= '0;
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      root_valid <= send ? head_dest : 8'd0;
      west_valid <= {root_valid[5:4], root_valid[1:0]};
      east_valid <= {root_valid[7:6], root_valid[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    root_kind <= head_kind;
    root_addr <= word_addr;
    root_data <= high_word ? head_data[127:64] : head_data[63:0];
    west_kind <= root_kind;
    west_addr <= root_addr;
    west_data <= root_data;
    east_kind <= root_kind;
    east_addr <= root_addr;
    east_data <= root_data;
  end

  // TILE PORTS
  assign tile_valid = {east_valid[3:2], west_valid[3:2], east_valid[1:0], west_valid[1:0]};

  for (genvar t = 0; t < 8; t++) begin : g_tile
    if (t % 4 < 2) begin : g_west
      assign tile_kind[t] = west_kind;
      assign tile_addr[t] = west_addr;
      assign tile_data[t] = west_data;
    end else begin : g_east
      assign tile_kind[t] = east_kind;
      assign tile_addr[t] = east_addr;
      assign tile_data[t] = east_data;
    end
  end

endmodule
