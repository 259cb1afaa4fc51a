`timescale 1ns/10ps

module scan_tb;

  // chain table, shift period and cycle count of the level
  `include "scan_chains.svh"

  logic               shift_clk;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  logic [CYCLES-1:0]  pattern [CHAINS];
  logic [CYCLES-1:0]  observed [CHAINS];

  `include "scan_dut.svh"

  integer seed;
  integer chain;
  integer cycle;
  integer length;
  integer mismatches;
  integer unknown;
  integer first;
  integer delay;
  integer follows;
  logic   invert;

  // latency and polarity that the observed stream follows, -1 if none
  function automatic integer matching_delay(input integer chain, input logic invert);
    integer candidate;
    integer t;
    logic   good;
    matching_delay = -1;
    for (candidate = 0; candidate < CYCLES - 64; candidate = candidate + 1) begin
      good = 1'b1;
      for (t = candidate; t < CYCLES && good; t = t + 1)
        if (observed[chain][t] !== (pattern[chain][t - candidate] ^ invert))
          good = 1'b0;
      if (good && matching_delay < 0)
        matching_delay = candidate;
    end
  endfunction

  initial begin
    seed = SEED;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
        pattern[chain][cycle] = $random(seed);

    // shift: scan_in changes with the falling edge, scan_out is sampled a
    // quarter period later, before the rising edge
    shift_clk = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        observed[chain][cycle] = scan_out[chain];
      #(PERIOD / 4);
      shift_clk = 1'b1;
      #(PERIOD / 2);
      shift_clk = 1'b0;
    end

    // compare each chain after its own traced length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);
      invert = chain_inverts(chain);
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (cycle = length; cycle < CYCLES; cycle = cycle + 1) begin
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1)
          unknown = unknown + 1;
        else if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert))
          mismatches = mismatches + 1;
        if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert) && first < 0)
          first = cycle;
      end
      delay = -1;
      follows = -1;
      if (mismatches + unknown > 0) begin
        delay = matching_delay(chain, invert);
        follows = delay < 0 ? matching_delay(chain, !invert) : -1;
      end
      $display("SCAN chain %0d length %0d inverted %0d bits %0d mismatches %0d unknown %0d first %0d delay %0d delay_inverted %0d",
               chain, length, invert, CYCLES - length, mismatches, unknown, first, delay, follows);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
