// Two-word stage that writes the words of one fill beat one a cycle.
module mxu_fill_stage #(
  parameter int ADDR_WIDTH = 9,
  parameter int WRAP_WIDTH = 8          // address bits that wrap from the low word to the high
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // BEAT IN
  input  logic                  load,
  input  logic [ADDR_WIDTH-1:0] load_addr,
  input  logic [127:0]          load_data,
  output logic                  free,

  // WORD OUT
  output logic                  word_valid,
  output logic [ADDR_WIDTH-1:0] word_addr,
  output logic [63:0]           word_data,
  input  logic                  word_taken,

  output logic [ADDR_WIDTH-1:0] next_addr,     // word presented in the next cycle
  output logic [1:0]            pending,       // words left after this cycle
  output logic [1:0]            held           // words held now
);

  localparam logic [ADDR_WIDTH-1:0] WRAP_MASK = ADDR_WIDTH'((1 << WRAP_WIDTH) - 1);

  logic [1:0]  count;
  logic        second;
  logic [63:0] low;
  logic [63:0] high;
  logic [ADDR_WIDTH-1:0] step_addr;

  // A new beat may load in the cycle that the last word of the old one is taken.
  assign word_valid = (count != 2'd0);
  assign free = (count == 2'd0) | ((count == 2'd1) & word_taken);
  assign pending = count - 2'(word_taken);
  assign held = count;
  assign step_addr = (word_addr & ~WRAP_MASK) | ((word_addr + 1'b1) & WRAP_MASK);
  assign next_addr = load ? load_addr : (word_taken ? step_addr : word_addr);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 2'd0;
    end else if (load) begin
      count <= 2'd2;
    end else if (word_taken) begin
      count <= count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      second <= 1'b0;
      word_addr <= load_addr;
      low <= load_data[63:0];
      high <= load_data[127:64];
    end else if (word_taken) begin
      second <= 1'b1;
      word_addr <= step_addr;
    end
  end

  assign word_data = second ? high : low;

endmodule
