// Registers of the clk domain, reached from the APB bank through the crossing.
module mxu_clk_regs (
  input  logic             clk,
  input  logic             rst_n,

  // ACCESS FROM THE CROSSING
  input  logic             access,       // one pulse per access
  input  logic             write,
  input  logic [5:0]       index,        // word address
  input  logic [17:0]      wdata,      // widest field is INJECT
  output logic [31:0]      rdata,

  // TILE CONTROL
  output logic [7:0]       inject_valid,
  output logic [1:0]       inject_mode,
  output logic [1:0]       inject_target,
  output logic [2:0]       inject_col,
  output logic [2:0]       inject_row,
  output logic [4:0]       inject_bit,
  output logic [7:0]       clear,

  // TILE STATUS
  input  logic [7:0]       busy,
  input  logic [7:0]       commit,
  input  logic [7:0][5:0]  latency,

  // FAULTS
  input  logic [7:0]       uncorrectable,
  input  logic [15:0]      sticky,
  output logic [15:0]      sticky_clear,
  input  logic [7:0][23:0] replays,
  output logic [7:0]       replays_clear,

  // FILL
  input  logic             fill_last_taken
);

  localparam logic [5:0] INDEX_INJECT = 6'd2;
  localparam logic [5:0] INDEX_FAULT_CLEAR = 6'd3;
  localparam logic [5:0] INDEX_STATUS = 6'd4;
  localparam logic [5:0] INDEX_FAULT_STICKY = 6'd5;
  localparam logic [5:0] INDEX_PERF_SNAP = 6'd6;
  localparam logic [5:0] INDEX_PERF_CYCLES = 6'd7;
  localparam logic [5:0] INDEX_FILL_COUNT = 6'd32;
  localparam logic [2:0] GROUP_PERF_VECTORS = 3'd1;
  localparam logic [2:0] GROUP_REPLAYS = 3'd2;
  localparam logic [2:0] GROUP_LATENCY = 3'd3;

  // DECODE
  logic       write_access;
  logic [2:0] group;
  logic [2:0] tile;
  logic       write_inject;
  logic       write_clear;
  logic       write_sticky;
  logic       write_snap;
  logic       write_replays;

  assign write_access = access & write;
  assign group = index[5:3];
  assign tile = index[2:0];
  assign write_inject = write_access & (index == INDEX_INJECT);
  assign write_clear = write_access & (index == INDEX_FAULT_CLEAR);
  assign write_sticky = write_access & (index == INDEX_FAULT_STICKY);
  assign write_snap = write_access & (index == INDEX_PERF_SNAP);
  assign write_replays = write_access & (group == GROUP_REPLAYS);

  // INJECT
  logic [17:0] inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (write_inject) begin
      inject <= wdata[17:0];
    end
  end

  assign inject_mode = inject[1:0];
  assign inject_target = inject[6:5];
  assign inject_col = inject[9:7];
  assign inject_row = inject[12:10];
  assign inject_bit = inject[17:13];

  // CONTROL PULSES
  // The injection fields are the register itself, so the valid pulse goes
  // out one cycle after the write together with the new value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= '0;
      clear <= '0;
      sticky_clear <= '0;
      replays_clear <= '0;
    end else begin
      inject_valid <= write_inject ? (8'd1 << wdata[4:2]) : 8'd0;
      clear <= write_clear ? wdata[7:0] : 8'd0;
      sticky_clear <= write_sticky ? wdata[15:0] : 16'd0;
      replays_clear <= write_replays ? (8'd1 << tile) : 8'd0;
    end
  end

  // PERFORMANCE COUNTERS
  logic [31:0]      cycles;
  logic [31:0]      cycles_snap;
  logic [7:0][31:0] vectors;
  logic [7:0][31:0] vectors_snap;
  logic [31:0]      fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      cycles_snap <= '0;
    end else begin
      cycles <= cycles + 32'd1;
      if (write_snap) begin
        cycles_snap <= cycles;
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_vectors
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vectors[t] <= '0;
        vectors_snap[t] <= '0;
      end else begin
        if (commit[t]) begin
          vectors[t] <= vectors[t] + 32'd1;
        end
        if (write_snap) begin
          vectors_snap[t] <= vectors[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fill_last_taken) begin
      fill_count <= fill_count + 32'd1;
    end
  end

  // READ
  always_comb begin
    rdata = '0;
    case (group)
      3'd0: begin
        case (index[2:0])
          INDEX_INJECT[2:0]: rdata = {14'd0, inject};
          INDEX_STATUS[2:0]: rdata = {16'd0, busy, uncorrectable};
          INDEX_FAULT_STICKY[2:0]: rdata = {16'd0, sticky};
          INDEX_PERF_CYCLES[2:0]: rdata = cycles_snap;
          default: rdata = '0;
        endcase
      end
      GROUP_PERF_VECTORS: rdata = vectors_snap[tile];
      GROUP_REPLAYS: rdata = {8'd0, replays[tile]};
      GROUP_LATENCY: rdata = {26'd0, latency[tile]};
      default: rdata = (index == INDEX_FILL_COUNT) ? fill_count : 32'd0;
    endcase
  end

endmodule
