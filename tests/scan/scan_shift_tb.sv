// Scan shift testbench for the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open, since no flop reads them while scan enable is high.
  srn dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // Pattern per chain, from a seed of its own
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatched [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      compared[chain] = 0;
      mismatched[chain] = 0;
    end

    // Shift, then judge each output once its chain holds only the pattern
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= LENGTH[chain]) begin
            compared[chain]++;
            if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
              if (mismatched[chain] < 4)
                $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                         scan_out[chain], sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
              mismatched[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %0s, %0d bits compared, %0d mismatched", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", compared[chain], mismatched[chain]);
      if (mismatched[chain] != 0 || compared[chain] == 0) failed++;
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift mismatch");
    $finish;
  end

endmodule
