// Flushes every scan chain of a stitched netlist and checks the bits that leave it.
`timescale 1ns/1ps
module scan_flush_tb;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;

  // CHAINS, LENGTH, INVERT and LONGEST, traced from the netlist
  `include "scan_chains.svh"

  localparam int MARKER = 11;
  localparam int MARGIN = MARKER + 21;
  localparam int CYCLES = LONGEST + MARGIN;

  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] captured [CYCLES];

  `include "scan_dut.svh"

  always #5 clock = ~clock;

  // A marker (1110 and the chain's number in six bits, then a 0) and 0011 repeated.
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 4) begin
      return cycle < 3;
    end
    if (cycle < 10) begin
      return 1'((chain >> (9 - cycle)) & 1);
    end
    if (cycle < MARKER) begin
      return 1'b0;
    end
    return 1'(((cycle - MARKER) % 4) >= 2);
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, so a chain of
  // L flops returns stimulus n - L in captured[n].
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      captured[cycle] = chain_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = stimulus(chain, cycle);
      end
    end
    check();
  end

  // CHECK
  function automatic int find_delay(int chain, logic invert);
    for (int delay = 0; delay + MARKER + 8 <= CYCLES; delay++) begin
      bit found = 1'b1;
      for (int bit_index = 0; bit_index < MARKER + 8; bit_index++) begin
        if (captured[delay + bit_index][chain] !== (stimulus(chain, bit_index) ^ invert)) begin
          found = 1'b0;
          break;
        end
      end
      if (found) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      int compared = 0;
      int seen;
      if (LENGTH[chain] == 0) begin
        $display("scan chain %0d: missing", chain);
        failures++;
        continue;
      end
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        compared++;
        if (captured[cycle][chain] !== (stimulus(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
          wrong++;
        end
      end
      seen = find_delay(chain, INVERT[chain]);
      $display("scan chain %0d: length %0d, seen %0d, %0d of %0d bits wrong",
               chain, LENGTH[chain], seen, wrong, compared);
      if (seen < 0 && find_delay(chain, !INVERT[chain]) >= 0) begin
        $display("scan chain %0d: pattern returns with the wrong polarity after %0d cycles",
                 chain, find_delay(chain, !INVERT[chain]));
      end
      if (wrong != 0 || seen != LENGTH[chain]) begin
        failures++;
        $error("scan chain %0d fails", chain);
      end
    end
    if (failures == 0) begin
      $display("scan flush: pass, %0d chains", CHAINS);
    end else begin
      $display("scan flush: %0d of %0d chains fail", failures, CHAINS);
    end
    $finish;
  endtask

endmodule
