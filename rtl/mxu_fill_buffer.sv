// Input buffer of the tile's fill port, with the head beat in its own register.
module mxu_fill_buffer #(
  parameter int WIDTH = 140,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic             empty
);

  // The head register holds one beat and the store the other DEPTH - 1, so that the beat
  // offered to the tile comes straight from a flip-flop.
  localparam int STORE = DEPTH - 1;
  localparam int AW = $clog2(STORE);

  logic [WIDTH-1:0] entry [STORE];
  logic [AW-1:0]    read_ptr;
  logic [AW-1:0]    write_ptr;
  logic [AW:0]      stored;
  logic             head_free;
  logic             take_stored;
  logic             take_push;
  logic             store_push;

  assign head_free = ~head_valid | pop;
  assign take_stored = head_free & (stored != '0);
  assign take_push = head_free & (stored == '0) & push;
  assign store_push = push & ~take_push;

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= take_stored | take_push;
    end
  end

  always_ff @(posedge clk) begin
    if (take_stored) begin
      head_data <= entry[read_ptr];
    end else if (take_push) begin
      head_data <= push_data;
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
    end else begin
      if (store_push) begin
        write_ptr <= (write_ptr == AW'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (take_stored) begin
        read_ptr <= (read_ptr == AW'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + (AW+1)'(store_push) - (AW+1)'(take_stored);
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign empty = ~head_valid;

endmodule
