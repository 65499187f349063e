// Residue modulo 3 of a signed or unsigned word.
module mxu_mod3 #(
  parameter int WIDTH  = 8,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  // Bit i weighs 2^i, which is 1 mod 3 for even i and 2 for odd i. The sign
  // bit of a signed word weighs -2^(WIDTH-1) instead.
  localparam logic [1:0] TOP_EVEN = SIGNED ? 2'd2 : 2'd1;
  localparam logic [1:0] TOP_ODD  = SIGNED ? 2'd1 : 2'd2;
  localparam logic [1:0] TOP_WEIGHT = ((WIDTH - 1) % 2 == 0) ? TOP_EVEN : TOP_ODD;
  localparam int NODES = 2 * WIDTH - 1;

  logic [1:0] node [NODES];

  // LEAVES
  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    localparam logic [1:0] WEIGHT = (i == WIDTH - 1) ? TOP_WEIGHT : ((i % 2 == 0) ? 2'd1 : 2'd2);

    assign node[WIDTH - 1 + i] = value[i] ? WEIGHT : 2'd0;
  end

  // HEAP-ORDERED ADDER TREE
  for (genvar k = 0; k < WIDTH - 1; k++) begin : g_node
    logic [2:0] sum;

    assign sum = {1'b0, node[2 * k + 1]} + {1'b0, node[2 * k + 2]};
    assign node[k] = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  end

  assign residue = node[0];

endmodule
