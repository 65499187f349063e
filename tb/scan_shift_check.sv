`timescale 1ns/1ps
// Shifts a random pattern into every scan chain and compares each output with its input, delayed by the chain.
module scan_shift_check #(
  parameter int INPUTS = 8,
  parameter int OUTPUTS = 8,
  parameter int PATTERN_BITS = 256,
  parameter int MAX_CYCLES = 8192
) (
  input  logic               clk,
  output logic [INPUTS-1:0]  scan_in,
  input  logic [OUTPUTS-1:0] scan_out
);

  // CHAIN TABLE
  // Three words an output bit, from scripts/scan_chains.py: input bit, flops on the chain, inversion.
  logic [15:0] chain_table [3*OUTPUTS];
  int unsigned chain_input [OUTPUTS];
  int unsigned chain_length [OUTPUTS];
  bit chain_inverted [OUTPUTS];
  bit chain_found [OUTPUTS];

  bit pattern [INPUTS][MAX_CYCLES];
  bit observed [OUTPUTS][MAX_CYCLES];

  initial begin
    automatic string table_file;
    automatic int table_handle;
    automatic int unsigned longest = 0;
    automatic int unsigned cycles;
    automatic int unsigned failed_chains = 0;
    automatic int unsigned state = 32'h1234_5678;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1);
    end
    table_handle = $fopen(table_file, "r");
    if (table_handle == 0) begin
      $display("SCAN FAIL: cannot read %s", table_file);
      $fatal(1);
    end
    $fclose(table_handle);
    for (int index = 0; index < 3 * OUTPUTS; index++)
      chain_table[index] = 16'hffff;
    $readmemh(table_file, chain_table);
    for (int output_bit = 0; output_bit < OUTPUTS; output_bit++) begin
      chain_found[output_bit] = chain_table[3 * output_bit + 2] <= 1 && chain_table[3 * output_bit] < INPUTS;
      if (!chain_found[output_bit])
        continue;
      chain_input[output_bit] = chain_table[3 * output_bit];
      chain_length[output_bit] = chain_table[3 * output_bit + 1];
      chain_inverted[output_bit] = chain_table[3 * output_bit + 2][0];
      if (chain_length[output_bit] > longest)
        longest = chain_length[output_bit];
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end

    // xorshift, so that the pattern does not depend on the simulator's seed
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int input_bit = 0; input_bit < INPUTS; input_bit++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[input_bit][cycle] = state[0];
      end

    // SHIFT
    // Outputs are sampled and inputs changed on the falling edge, half a period from the flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int output_bit = 0; output_bit < OUTPUTS; output_bit++)
        observed[output_bit][cycle] = scan_out[output_bit];
      for (int input_bit = 0; input_bit < INPUTS; input_bit++)
        scan_in[input_bit] = pattern[input_bit][cycle];
    end

    // COMPARE
    for (int output_bit = 0; output_bit < OUTPUTS; output_bit++) begin
      automatic int unsigned mismatches = 0;
      automatic int unsigned length = chain_length[output_bit];
      if (!chain_found[output_bit]) begin
        $display("output %0d: no chain in %s", output_bit, table_file);
        failed_chains++;
        continue;
      end
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
        if (observed[output_bit][length + bit_index] !==
            (pattern[chain_input[output_bit]][bit_index] ^ chain_inverted[output_bit]))
          mismatches++;
      $display("output %0d: input %0d, %0d flops, %s, %0d of %0d bits wrong", output_bit,
               chain_input[output_bit], length, chain_inverted[output_bit] ? "inverted" : "not inverted",
               mismatches, PATTERN_BITS);
      if (mismatches != 0)
        failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, OUTPUTS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", OUTPUTS);
    $finish;
  end

endmodule
