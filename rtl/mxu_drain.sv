// Drain path from the eight tiles to the fabric port, merged along the spine.
module mxu_drain (
  input  logic               clk,
  input  logic               rst_n,          // north strip and spine centre
  input  logic               port_rst_n,     // port registers, asserted with the synchroniser
  input  logic [3:0]         column_rst_n,
  input  logic               scan_en,

  // TILES
  input  logic [7:0]         tile_valid,
  input  logic [7:0][127:0]  tile_data,
  input  logic [7:0][6:0]    tile_row,
  input  logic [7:0]         tile_last,
  output logic [7:0]         tile_credit,

  // FABRIC PORT
  output logic               drain_valid,
  input  logic               drain_ready,
  output logic [127:0]       drain_data,
  output logic [2:0]         drain_tile,
  output logic [6:0]         drain_row,
  output logic               drain_last
);

  localparam int ROW_WIDTH = 136;
  localparam int ROW_CREDITS = 5;    // the tile's drain credits after reset

  // TILE BUFFERS
  logic [7:0]                    buffer_valid;
  logic [7:0]                    buffer_ready;
  logic [7:0][ROW_WIDTH-1:0]     buffer_data;

  for (genvar t = 0; t < 8; t++) begin : g_buffer
    mxu_drain_buffer #(
      .WIDTH (ROW_WIDTH),
      .DEPTH (ROW_CREDITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (column_rst_n[t % 4]),
      .scan_en   (scan_en),
      .in_valid  (tile_valid[t]),
      .in_data   ({tile_last[t], tile_row[t], tile_data[t]}),
      .out_valid (buffer_valid[t]),
      .out_ready (buffer_ready[t]),
      .out_data  (buffer_data[t]),
      .credit    (tile_credit[t])
    );
  end

  // COLUMN MERGES
  // Tile c and tile c + 4 face each other across the spine. The source bit
  // is tile bit 2. The merge has no register of its own, as the buffers
  // beside it are registers.
  logic [3:0]                    column_valid;
  logic [3:0]                    column_ready;
  logic [3:0][ROW_WIDTH:0]       column_data;

  for (genvar c = 0; c < 4; c++) begin : g_column
    mxu_drain_merge #(
      .WIDTH (ROW_WIDTH)
    ) u_merge (
      .clk       (clk),
      .rst_n     (column_rst_n[c]),
      .a_valid   (buffer_valid[c]),
      .a_ready   (buffer_ready[c]),
      .a_data    (buffer_data[c]),
      .b_valid   (buffer_valid[c+4]),
      .b_ready   (buffer_ready[c+4]),
      .b_data    (buffer_data[c+4]),
      .out_valid (column_valid[c]),
      .out_ready (column_ready[c]),
      .out_data  (column_data[c])
    );
  end

  // HALF NODES
  // West merges columns 0 and 1, east columns 2 and 3. The source bit is
  // tile bit 0.
  logic [1:0]                    half_valid;
  logic [1:0]                    half_ready;
  logic [1:0][ROW_WIDTH+1:0]     half_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    mxu_drain_node #(
      .WIDTH (ROW_WIDTH + 1)
    ) u_node (
      .clk       (clk),
      .rst_n     (column_rst_n[h + 1]),     // the column nearer the centre
      .a_valid   (column_valid[2*h]),
      .a_ready   (column_ready[2*h]),
      .a_data    (column_data[2*h]),
      .b_valid   (column_valid[2*h+1]),
      .b_ready   (column_ready[2*h+1]),
      .b_data    (column_data[2*h+1]),
      .out_valid (half_valid[h]),
      .out_ready (half_ready[h]),
      .out_data  (half_data[h])
    );
  end

  // ROOT MERGE
  // At the spine centre, feeding the skid buffer. The source bit is tile
  // bit 1.
  logic                  root_valid;
  logic                  root_ready;
  logic [ROW_WIDTH+2:0]  root_data;

  mxu_drain_merge #(
    .WIDTH (ROW_WIDTH + 2)
  ) u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (half_valid[0]),
    .a_ready   (half_ready[0]),
    .a_data    (half_data[0]),
    .b_valid   (half_valid[1]),
    .b_ready   (half_ready[1]),
    .b_data    (half_data[1]),
    .out_valid (root_valid),
    .out_ready (root_ready),
    .out_data  (root_data)
  );

  // NORTH EDGE SKID BUFFER
  logic [ROW_WIDTH+2:0] port_row;

  mxu_skid #(
    .WIDTH      (ROW_WIDTH + 3),
    .CLEAR_DATA (1'b1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .open      (1'b1),
    .in_valid  (root_valid),
    .in_ready  (root_ready),
    .in_data   (root_data),
    .out_valid (drain_valid),
    .out_ready (drain_ready),
    .out_data  (port_row)
  );

  assign drain_data = port_row[127:0];
  assign drain_row = port_row[134:128];
  assign drain_last = port_row[135];
  assign drain_tile = {port_row[136], port_row[138], port_row[137]};

endmodule
