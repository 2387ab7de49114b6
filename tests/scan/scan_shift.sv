// Scan shift stimulus and check
`timescale 1ns/1ps

module scan_shift #(
  parameter int    CHAINS = 4,
  parameter string NAME = "scan_tb",
  parameter real   PERIOD_NS = 10.0
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int REPORT_LIMIT = 3;
  localparam int PROGRESS_CLOCKS = 1000;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int marker_clocks [CHAINS];
  logic last_out [CHAINS];
  int seed = 1;
  int span = 0;
  int clocks;
  int errors = 0;

  // Mix the seed, chain and cycle into one random bit
  function automatic bit random_bit(int chain, int cycle);
    bit [31:0] value;
    value = (seed * 32'h9E3779B1) ^ (chain * 32'h85EBCA6B) ^ (cycle * 32'hC2B2AE35);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  // Give the input bit of a chain in a cycle
  // A walking one comes first, then alternating bits, then random bits, each as long as the longest
  // chain. Each chain's one enters at its own cycle, so two chains that are crossed cannot pass.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < span) begin
      return cycle == chain + 1;
    end
    if (cycle < 2 * span) begin
      return (cycle + chain) % 2;
    end
    if (cycle < 3 * span) begin
      return random_bit(chain, cycle);
    end
    return 1'b0;
  endfunction

  // Compare one scan output with the bit that entered its chain a chain length earlier
  task automatic check(int chain, int cycle);
    logic expected;
    logic seen;
    seen = scan_out[chain];

    if (cycle > chain + 1 && seen === (1'b1 ^ invert[chain]) && last_out[chain] === (1'b0 ^ invert[chain])
        && marker_clocks[chain] < 0) begin
      marker_clocks[chain] = cycle - chain - 1;
    end
    last_out[chain] = seen;

    if (cycle < length[chain]) begin
      return;
    end
    expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
    checked[chain]++;
    if ($isunknown(seen)) begin
      unknowns[chain]++;
      if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
        $display("%s: chain %0d clock %0d: scan_out is %b, expected %b", NAME, chain, cycle, seen, expected);
      end
    end else if (seen !== expected) begin
      mismatches[chain]++;
      if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
        $display("%s: chain %0d clock %0d: scan_out is %b, expected %b", NAME, chain, cycle, seen, expected);
      end
    end
  endtask

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;

    // Read the chain lengths and output polarities
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $display("%s: no length or polarity given for chain %0d", NAME, chain);
        $display("FAIL");
        $finish;
      end
      if (length[chain] < 1) begin
        $display("%s: chain %0d has no flops", NAME, chain);
        $display("FAIL");
        $finish;
      end
      span = (length[chain] > span) ? length[chain] : span;
      marker_clocks[chain] = -1;
      last_out[chain] = 1'bx;
    end
    clocks = 4 * span;
    $display("%s: %0d chains, longest %0d flops, %0d clocks, seed %0d", NAME, CHAINS, span, clocks, seed);

    // Shift with the inputs set while the clock is low
    for (int cycle = 0; cycle < clocks; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle);
      end
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      if ((cycle + 1) % PROGRESS_CLOCKS == 0) begin
        $display("%s: %0d of %0d clocks", NAME, cycle + 1, clocks);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    good;
      string marker;
      good = mismatches[chain] == 0 && unknowns[chain] == 0 && marker_clocks[chain] == length[chain];
      if (!good) begin
        errors++;
      end
      if (marker_clocks[chain] < 0) begin
        marker = "walking one not seen";
      end else begin
        marker = $sformatf("walking one out after %0d clocks", marker_clocks[chain]);
      end
      $display("%s: chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown, %s", NAME, chain,
               length[chain], marker, checked[chain], mismatches[chain], unknowns[chain], good ? "good" : "FAILED");
    end
    $display("%s: %0d of %0d chains failed", NAME, errors, CHAINS);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
