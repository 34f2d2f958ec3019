// Shifts a pseudo-random pattern into every scan chain and checks it at the chain's end.
module shift_checker #(
  parameter int CHAINS = 4,
  parameter int DEPTH = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned cycles;
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          given [CHAINS];
  bit          pattern [CHAINS][DEPTH];
  logic        sample [CHAINS][DEPTH];
  int unsigned state [CHAINS];
  int unsigned shift_count;
  int unsigned faults;

  initial begin
    scan_in = 'x;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > DEPTH) begin
      $fatal(1, "shift_checker: +cycles missing or above %0d", DEPTH);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      given[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length[chain]);
      if (given[chain] && !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "shift_checker: +length%0d without +invert%0d", chain, chain);
      end
      state[chain] = 32'h1357_9bdf ^ (chain * 32'h9e37_79b9);
    end
  end

  // PATTERN AND SAMPLES
  // Each falling edge samples scan_out after shift_count rising edges, then drives
  // the next pattern bit, which the next rising edge takes in.
  initial begin
    shift_count = 0;
    @(negedge clk);
    while (shift_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][shift_count] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain][shift_count] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      shift_count++;
      @(negedge clk);
    end
    compare();
    $finish;
  end

  // COMPARE
  // A pattern bit driven before rising edge n leaves a chain of length L after edge
  // n + L, inverted once for each inversion on the way. The flops start unknown, so
  // the output must stay unknown until then. A chain given no length is measured
  // from its first known bit and fails.
  task automatic compare();
    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned first_known;
      int unsigned mismatches;
      int unsigned checked;
      first_known = cycles;
      mismatches = 0;
      checked = 0;
      for (int unsigned index = 0; index < cycles; index++) begin
        if (!$isunknown(sample[chain][index]) && first_known == cycles) begin
          first_known = index;
        end
      end
      if (!given[chain]) begin
        length[chain] = first_known;
        invert[chain] = first_known < cycles && sample[chain][first_known] !== pattern[chain][0];
      end
      for (int unsigned index = length[chain]; index < cycles; index++) begin
        checked++;
        if (sample[chain][index] !== (pattern[chain][index - length[chain]] ^ invert[chain])) begin
          if (mismatches < 3) begin
            $display("chain %0d: bit %0d reads %b, expected %b", chain, index - length[chain],
                     sample[chain][index], pattern[chain][index - length[chain]] ^ invert[chain]);
          end
          mismatches++;
        end
      end
      $display("chain %0d length %0d first_known %0d checked %0d mismatches %0d", chain, length[chain],
               first_known, checked, mismatches);
      if (!given[chain] || first_known != length[chain] || mismatches != 0 || checked < length[chain]) begin
        faults++;
      end
    end
    if (faults != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", faults, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
  endtask

endmodule
