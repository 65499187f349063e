// Row buffer for one tile, returning a drain credit per row taken.
module mxu_drain_buffer #(
  parameter int WIDTH = 136,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             credit
);

  // The tile sends only against a credit, so a write never finds the buffer
  // full. The head is the output register and the store holds the rest.
  localparam int STORE = DEPTH - 1;
  localparam int AW = (STORE > 1) ? $clog2(STORE) : 1;

  logic [WIDTH-1:0] entry [STORE];
  logic [AW-1:0]    read_ptr;
  logic [AW-1:0]    write_ptr;
  logic [AW:0]      stored;
  logic             pop;
  logic             head_free;
  logic             take_stored;
  logic             take_in;
  logic             store_in;

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign take_stored = head_free & (stored != '0);
  assign take_in = head_free & (stored == '0) & in_valid;
  assign store_in = in_valid & ~take_in;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
    end else begin
      out_valid <= take_stored | take_in | (out_valid & ~pop);
      credit <= pop;
      if (store_in) begin
        write_ptr <= (write_ptr == AW'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (take_stored) begin
        read_ptr <= (read_ptr == AW'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + (AW+1)'(store_in) - (AW+1)'(take_stored);
    end
  end

  // DATA
  // Each row register has its own clock gate, because enable muxes on 136
  // bits would cost more cells than the rest of the buffer.
  logic head_clk;

  mxu_icg u_head_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take_stored | take_in),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= take_stored ? entry[read_ptr] : in_data;
  end

  for (genvar k = 0; k < STORE; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] row;

    mxu_icg u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (store_in & (write_ptr == AW'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= in_data;
    end

    assign entry[k] = row;
  end

endmodule
