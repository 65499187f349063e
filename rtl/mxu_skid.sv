// Two-register skid buffer with a registered ready towards the sender.
module mxu_skid #(
  parameter int WIDTH      = 8,
  parameter bit CLEAR_DATA = 1'b0,  // reset the output data to 0
  // 1: the output register also follows the input while it advances with nothing
  // taken, so that in_valid reaches only the control registers. The output data is
  // then not held while out_valid is 0, and the receiver must not read it then.
  parameter bit LOAD_IDLE  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,     // 0 keeps in_ready low

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             skid_valid_next;

  assign take = in_valid & in_ready;
  assign advance = out_ready | ~out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (advance) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= open & ~skid_valid_next;
    end
  end

  // DATA
  // The skid register follows the input while it is empty, so only the
  // output register needs a select.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (CLEAR_DATA && !rst_n) begin
      out_data <= '0;
    end else if (advance && skid_valid) begin
      out_data <= skid_data;
    end else if (advance && (take || LOAD_IDLE)) begin
      out_data <= in_data;
    end
  end

endmodule
