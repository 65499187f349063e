// Residue modulo 3 of an unsigned word, as a one-hot code, for the paths that need it fast.
module mxu_mod3_onehot #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [2:0]       residue      // bit k set for residue k
);

  // Bit pairs weigh 4^i, which is 1 mod 3, so each pair is a leaf worth 0 to 3. Combining
  // two one-hot residues is a single AND-OR level.
  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam int NODES = 2 * PAIRS - 1;

  logic [2*PAIRS-1:0] padded;
  logic [2:0]         node [NODES];

  assign padded = (2*PAIRS)'(value);

  // LEAVES
  for (genvar i = 0; i < PAIRS; i++) begin : g_leaf
    logic low;
    logic high;

    assign low = padded[2*i];
    assign high = padded[2*i+1];
    assign node[PAIRS - 1 + i] = {high & ~low, low & ~high, ~(low ^ high)};
  end

  // HEAP-ORDERED TREE
  for (genvar k = 0; k < PAIRS - 1; k++) begin : g_node
    logic [2:0] x;
    logic [2:0] y;

    assign x = node[2 * k + 1];
    assign y = node[2 * k + 2];
    assign node[k][0] = (x[0] & y[0]) | (x[1] & y[2]) | (x[2] & y[1]);
    assign node[k][1] = (x[0] & y[1]) | (x[1] & y[0]) | (x[2] & y[2]);
    assign node[k][2] = (x[0] & y[2]) | (x[2] & y[0]) | (x[1] & y[1]);
  end

  assign residue = node[0];

endmodule
