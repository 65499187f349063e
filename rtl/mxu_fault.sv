// Fault outputs, sticky fault status and fault counters of the eight tiles.
module mxu_fault (
  input  logic             clk,
  input  logic             rst_n,

  // TILES
  input  logic [7:0]       err_correctable,     // pulse when a replay starts
  input  logic [7:0]       err_uncorrectable,   // level

  // FAULT PORTS
  output logic             fault_correctable,
  output logic             fault_uncorrectable,
  output logic [7:0]       fault_tile,
  output logic [7:0]       fault_replay,

  // REGISTERS
  output logic [7:0]       uncorrectable,
  output logic [15:0]      sticky,
  input  logic [15:0]      sticky_clear,        // write-one-to-clear mask
  output logic [7:0][23:0] replays,
  input  logic [7:0]       replays_clear
);

  // SPINE REGISTERS
  logic [7:0] correctable;
  logic [7:0] uncorrectable_last;
  logic [7:0] uncorrectable_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correctable <= '0;
      uncorrectable <= '0;
      uncorrectable_last <= '0;
    end else begin
      correctable <= err_correctable;
      uncorrectable <= err_uncorrectable;
      uncorrectable_last <= uncorrectable;
    end
  end

  assign uncorrectable_start = uncorrectable & ~uncorrectable_last;

  // PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_correctable <= 1'b0;
      fault_uncorrectable <= 1'b0;
      fault_tile <= '0;
      fault_replay <= '0;
    end else begin
      fault_correctable <= |correctable;
      fault_uncorrectable <= |uncorrectable;
      fault_tile <= uncorrectable;
      fault_replay <= correctable;
    end
  end

  // STICKY STATUS
  // A fault in the cycle of the clear stays recorded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | {uncorrectable, correctable};
    end
  end

  // COUNTERS
  // Both fields saturate. An event in the cycle of a clear counts as one.
  for (genvar t = 0; t < 8; t++) begin : g_count
    logic [15:0] replay_count;
    logic [7:0]  abort_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_count <= '0;
      end else if (replays_clear[t]) begin
        replay_count <= {15'd0, correctable[t]};
      end else if (correctable[t] && replay_count != 16'hFFFF) begin
        replay_count <= replay_count + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        abort_count <= '0;
      end else if (replays_clear[t]) begin
        abort_count <= {7'd0, uncorrectable_start[t]};
      end else if (uncorrectable_start[t] && abort_count != 8'hFF) begin
        abort_count <= abort_count + 8'd1;
      end
    end

    assign replays[t] = {abort_count, replay_count};
  end

endmodule
