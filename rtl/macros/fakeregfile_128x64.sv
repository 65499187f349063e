// Simulation model of the fakeregfile_128x64 one-read one-write macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in      // 1 writes the bit
);

  logic [63:0] mem [128];
  logic        collide;

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read of the word being written at the same edge returns X in the bits
  // being written, so a design must forward around it. This assumes rclk and
  // wclk are one clock.
  assign collide = wen_in & (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collide) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
