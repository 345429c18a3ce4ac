// Shifts a pattern through every scan chain of a stitched netlist and checks what leaves each chain.
module scan_shift_tb;

  // The chain table, the port signals and the instance are written from the netlist.
  `include "scan_dut.svh"

  localparam time HALF_PERIOD = 5ns;      // 100 MHz, the shift clock

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int failed = 0;

  // Each chain gets its own pattern, so a chain joined to another one shows.
  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = (chain + 1) * 32'h9E3779B9 ^ (cycle + 1) * 32'h85EBCA6B;
    hash ^= hash >> 15;
    hash *= 32'h2C1B3C6D;
    hash ^= hash >> 12;
    return hash[0];
  endfunction

  always #HALF_PERIOD clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // Bit k of the pattern enters at edge k + 1 and leaves the chain after LENGTH more edges.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int edges;
        int entered;
        bit expected;
        edges = cycle + 1;
        entered = edges - LENGTH[chain];
        if (entered < 0 || entered >= WINDOW)
          continue;
        expected = pattern_bit(chain, entered) ^ INVERTS[chain];
        if ($isunknown(scan_out[chain]))
          unknowns[chain]++;
        else if (scan_out[chain] !== expected)
          mismatches[chain]++;
        else
          continue;
        if (first_error[chain] < 0)
          first_error[chain] = edges;
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0)
        continue;
      failed++;
      $display("SCAN FAIL chain %0d of %0d flops: %0d of %0d bits wrong and %0d unknown, the first at edge %0d",
               chain, LENGTH[chain], mismatches[chain], WINDOW, unknowns[chain], first_error[chain]);
    end
    if (failed > 0) begin
      $error("%0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d bits compared after each chain filled", CHAINS, WINDOW);
    end
    $finish;
  end

endmodule
