// Kogge-Stone adder with carry out, for the accumulator's one-cycle add and check.
module mxu_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS + 1];
  logic [WIDTH-1:0] propagate    [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_in;

  assign half_sum = a ^ b;
  assign generate_bit[0] = a & b;
  assign propagate[0] = half_sum;

  // PREFIX TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bit[l+1][i] = generate_bit[l][i] | (propagate[l][i] & generate_bit[l][i-SPAN]);
        assign propagate[l+1][i] = propagate[l][i] & propagate[l][i-SPAN];
      end else begin : g_pass
        assign generate_bit[l+1][i] = generate_bit[l][i];
        assign propagate[l+1][i] = propagate[l][i];
      end
    end
  end

  // SUM
  assign carry_in = {generate_bit[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry_in;
  assign carry = generate_bit[LEVELS][WIDTH-1];

endmodule
