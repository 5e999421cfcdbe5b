`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock

  logic                  core_clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_data = '0;
  wire  [SCAN_WIDTH-1:0] scan_result;

  `include "scan_dut.svh"

  always #(HALF_PERIOD) core_clk = !core_clk;

  // PATTERN
  // 1010... until the chain's own boundary, then the complement. The boundary lies one
  // cycle later on each chain, so a chain read from another chain's input fails too.
  function automatic int boundary(int chain);
    return MARGIN + chain;
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    return logic'(cycle % 2 == 0) ^ logic'(cycle >= boundary(chain));
  endfunction

  // SHIFT AND COMPARE
  // Sampled with the clock low, after k rising edges: the last flop then holds the bit
  // that was applied one chain length earlier. Before that it must still be unknown, so a
  // short chain cannot pass.
  int   cycles;
  int   errors [CHAINS];
  int   first [CHAINS];
  logic first_expected [CHAINS];
  logic first_got [CHAINS];

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain] = -1;
      if (chain_length(chain) + boundary(chain) + MARGIN > cycles) begin
        cycles = chain_length(chain) + boundary(chain) + MARGIN;
      end
    end

    #(HALF_PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic got;
        got = scan_result[chain_port(chain)];
        if (cycle < chain_length(chain)) begin
          expected = 1'bx;
        end else begin
          expected = stimulus(chain, cycle - chain_length(chain)) ^ chain_invert(chain);
        end
        if (got !== expected) begin
          if (errors[chain] == 0) begin
            first[chain] = cycle;
            first_expected[chain] = expected;
            first_got[chain] = got;
          end
          errors[chain]++;
        end
        scan_data[chain_port(chain)] = stimulus(chain, cycle);
      end
      @(posedge core_clk);
      #(HALF_PERIOD + HALF_PERIOD / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d errors %0d first %0d expected %b got %b", chain_port(chain), chain_length(chain),
               errors[chain], first[chain], first_expected[chain], first_got[chain]);
    end
    $display("SHIFT CYCLES %0d", cycles);
    $finish;
  end

endmodule
