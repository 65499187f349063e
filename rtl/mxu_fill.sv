// Fill path from the fabric port to the eight tiles, with per-tile credits.
module mxu_fill #(
  parameter int CREDITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,        // north strip and spine centre
  input  logic                  port_rst_n,   // port registers, asserted with the synchroniser
  input  logic [3:0]            column_rst_n,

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
  output logic [7:0][127:0]     tile_data,
  input  logic [7:0]            tile_credit,
  input  logic [7:0]            tile_fault    // uncorrectable, from the stage that STATUS takes
);

  localparam int BEAT_WIDTH = 148;
  localparam logic [1:0] KIND_DESC = 2'd2;
  localparam logic [1:0] KIND_RESTART = 2'd3;

  // RESET HOLD
  // fill_ready rises on the fifth clk edge after rst_n rises: two for the
  // synchroniser, one for the reset register and two more here.
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= 1'b1;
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

  // fill_valid is a port with half a cycle of budget, and gating the 148 data
  // registers' load with it missed by 91 ps (run rebuild-49b7cc0, after the clock
  // tree), so the head follows the port whenever it advances empty. Everything
  // below reads head only with head_valid.
  mxu_skid #(
    .WIDTH     (BEAT_WIDTH),
    .LOAD_IDLE (1'b1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .open      (hold),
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

  // RESTART BEATS
  // A restart beat may end a tile's recovery only if it was taken after STATUS could show
  // the fault at 0, yet a beat held here can reach the tile long after the clear. So a
  // restart beat that waits here in any cycle in which a tile is seen faulted loses that
  // tile for good. Waiting restart beats are counted in order, and each tile counts how
  // many of the oldest it has lost. faulted is registered from the spine stage that STATUS
  // is registered from, so both fall on one edge. A beat sent on before faulted rose has
  // left the tile's buffer within 12 cycles of the fault, and a clear acts 21 cycles after
  // it at the earliest, so the tile drops that beat itself.
  logic [7:0]      faulted;
  logic [1:0]      restart_held;      // restart beats in the skid buffer
  logic [1:0]      restart_held_next;
  logic [7:0][1:0] restart_lost;      // of them, the oldest ones that no longer go to the tile
  logic [7:0]      lost_now;
  logic            restart_taken;
  logic            restart_sent;
  logic            head_restart;
  logic [7:0]      dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faulted <= '0;
    end else begin
      faulted <= tile_fault;
    end
  end

  assign head_restart = head_valid & (head_kind == KIND_RESTART);
  assign restart_taken = fill_valid & fill_ready & (fill_kind == KIND_RESTART);
  assign restart_sent = head_pop & (head_kind == KIND_RESTART);
  assign restart_held_next = restart_held + 2'(restart_taken) - 2'(restart_sent);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      restart_held <= '0;
    end else begin
      restart_held <= restart_held_next;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_restart
    assign lost_now[t] = faulted[t] | (restart_lost[t] != 2'd0);

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        restart_lost[t] <= '0;
      end else if (faulted[t]) begin
        restart_lost[t] <= restart_held_next;
      end else if (restart_sent && restart_lost[t] != 2'd0) begin
        restart_lost[t] <= restart_lost[t] - 2'd1;
      end
    end
  end

  assign dest = head_restart ? (head_dest & ~lost_now) : head_dest;

  // CREDITS
  // Returns are registered at each tile column (below) and counted here. A credit is
  // used again eight cycles after its send, so a tile taking one beat every two cycles
  // needs four credits for the activations alone. The other two keep the tile a beat
  // further ahead, so that the descriptor beats of a pass, up to three when output tiles
  // are staggered, reach it before its last refill word is written.
  logic [7:0]      credit_return;
  logic [7:0][3:0] credit;
  logic [7:0]      credit_ok;
  logic            send;

  for (genvar t = 0; t < 8; t++) begin : g_credit
    logic taken;

    assign taken = send & dest[t];
    assign credit_ok[t] = ~dest[t] | (credit[t] != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[t] <= 4'(CREDITS);
      end else if (taken && !credit_return[t]) begin
        credit[t] <= credit[t] - 4'd1;
      end else if (!taken && credit_return[t]) begin
        credit[t] <= credit[t] + 4'd1;
      end
    end
  end

  // ROOT
  // A beat with an empty mask is taken from the port and dropped here, and so is a
  // descriptor beat whose two words both have valid at 0, so that it costs no cycle of
  // the tree. A restart beat that has lost every tile is dropped too.
  logic drop;

  assign drop = (dest == 8'd0) | ((head_kind == KIND_DESC) & ~head_data[0] & ~head_data[64]);
  assign send = head_valid & ~drop & (&credit_ok);
  assign head_pop = head_valid & (drop | send);

  // SPINE TREE
  // The root sits at the spine centre, one register per half sits halfway along it,
  // and one register per tile column sits in the spine between the two tiles that face
  // each other there, within reach of both tiles' pins.
  logic [7:0]   root_valid;
  logic [1:0]   root_kind;
  logic [9:0]   root_addr;
  logic [127:0] root_data;
  logic [3:0]   west_valid;
  logic [1:0]   west_kind;
  logic [9:0]   west_addr;
  logic [127:0] west_data;
  logic [3:0]   east_valid;
  logic [1:0]   east_kind;
  logic [9:0]   east_addr;
  logic [127:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= '0;
    end else begin
      root_valid <= send ? dest : 8'd0;
    end
  end

  // Each half register takes the reset of the column nearer the centre.
  always_ff @(posedge clk) begin
    if (!column_rst_n[1]) begin
      west_valid <= '0;
    end else begin
      west_valid <= {root_valid[5:4], root_valid[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n[2]) begin
      east_valid <= '0;
    end else begin
      east_valid <= {root_valid[7:6], root_valid[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    root_kind <= head_kind;
    root_addr <= head_addr;
    root_data <= head_data;
  end

  // The half and column registers hold the same words, and synthesis merged them into
  // one register per bit that drove all eight tiles from the spine (design review,
  // row 29). keep holds each copy apart, beside the tiles that it serves.
  (* keep *) always_ff @(posedge clk) begin
    west_kind <= root_kind;
    west_addr <= root_addr;
    west_data <= root_data;
  end

  (* keep *) always_ff @(posedge clk) begin
    east_kind <= root_kind;
    east_addr <= root_addr;
    east_data <= root_data;
  end

  // COLUMN REGISTERS
  // Column c serves tile c in the top row and tile c + 4 in the bottom row.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0]   half_valid;
    logic [1:0]   half_kind;
    logic [9:0]   half_addr;
    logic [127:0] half_data;
    logic [1:0]   valid;
    logic [1:0]   kind;
    logic [9:0]   addr;
    logic [127:0] data;
    logic [1:0]   returned;

    if (c < 2) begin : g_west
      assign half_valid = {west_valid[c + 2], west_valid[c]};
      assign half_kind = west_kind;
      assign half_addr = west_addr;
      assign half_data = west_data;
    end else begin : g_east
      assign half_valid = {east_valid[c], east_valid[c - 2]};
      assign half_kind = east_kind;
      assign half_addr = east_addr;
      assign half_data = east_data;
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        valid <= '0;
        returned <= '0;
      end else begin
        valid <= half_valid;
        returned <= {tile_credit[c + 4], tile_credit[c]};
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      kind <= half_kind;
      addr <= half_addr;
      data <= half_data;
    end

    assign tile_valid[c] = valid[0];
    assign tile_valid[c + 4] = valid[1];
    assign tile_kind[c] = kind;
    assign tile_kind[c + 4] = kind;
    assign tile_addr[c] = addr;
    assign tile_addr[c + 4] = addr;
    assign tile_data[c] = data;
    assign tile_data[c + 4] = data;
    assign credit_return[c] = returned[0];
    assign credit_return[c + 4] = returned[1];
  end

endmodule
