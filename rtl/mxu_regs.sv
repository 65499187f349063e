// APB register bank on pclk, forwarding clk-side registers to the crossing.
module mxu_regs (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  // The bank starts a transfer on psel alone, so that one already in its
  // access phase when reset ends is still answered. Address bits 1:0 and
  // write data above the widest register field are not used.
  input  logic        apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CONFIG
  output logic [3:0]  replay_limit,
  output logic        config_written,

  // CROSSING
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_index,
  output logic [17:0] request_wdata,
  input  logic        response,
  input  logic [31:0] response_rdata,
  input  logic        clk_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_0100;
  localparam logic [3:0] REPLAY_LIMIT_RESET = 4'd3;
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONFIG = 10'd1;
  localparam logic [9:0] INDEX_LAST = 10'd32;

  // DECODE
  logic       waiting;
  logic       start;
  logic [9:0] index;
  logic       known;
  logic       pclk_side;

  assign index = apb_paddr[11:2];
  assign start = apb_psel & ~apb_pready & ~waiting;
  assign known = index <= INDEX_LAST;
  assign pclk_side = (index == INDEX_ID) | (index == INDEX_CONFIG);

  assign request = start & known & ~pclk_side & ~clk_in_reset;
  assign request_write = apb_pwrite;
  assign request_index = index[5:0];
  assign request_wdata = apb_pwdata[17:0];

  assign config_written = start & apb_pwrite & (index == INDEX_CONFIG);

  // CONFIG
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      replay_limit <= REPLAY_LIMIT_RESET;
    end else if (config_written) begin
      replay_limit <= apb_pwdata[3:0];
    end
  end

  // RESPONSE
  // pclk-side registers answer in the first access cycle. A clk-side access
  // waits for the crossing and ends with pslverr if the clk side is or goes
  // into reset meanwhile.
  logic        write_pending;
  logic [31:0] pclk_rdata;

  assign pclk_rdata = (index == INDEX_ID) ? ID_VALUE : {28'd0, replay_limit};

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      write_pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (start) begin
        write_pending <= apb_pwrite;
        if (!known) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (pclk_side) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : pclk_rdata;
        end else if (clk_in_reset) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end else if (waiting && clk_in_reset) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (waiting && response) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= write_pending ? 32'd0 : response_rdata;
      end
    end
  end

endmodule
