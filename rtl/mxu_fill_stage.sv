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

  output logic [1:0]            pending,       // words left after this cycle
  output logic [1:0]            held           // words held now
);

  logic [1:0]  count;
  logic        second;
  logic [63:0] low;
  logic [63:0] high;

  // A new beat may load in the cycle that the last word of the old one is taken.
  assign word_valid = (count != 2'd0);
  assign free = (count == 2'd0) | ((count == 2'd1) & word_taken);
  assign pending = count - 2'(word_taken);
  assign held = count;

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
      word_addr[WRAP_WIDTH-1:0] <= word_addr[WRAP_WIDTH-1:0] + 1'b1;
    end
  end

  assign word_data = second ? high : low;

endmodule
