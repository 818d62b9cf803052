`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter real PERIOD = 10.0;
  parameter int PATTERN = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                inverted [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                longest = 0;
  int                failures = 0;

  always #(PERIOD / 2) clk = !clk;

  scan_dut #(
    .CHAINS (CHAINS)
  ) dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // the bit shifted into a chain before edge k + 1, spread so that neighbouring chains and bits differ
  function automatic logic pattern_bit(int chain, int k);
    logic [31:0] mixed;
    mixed = 32'(k) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    return mixed[20];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given_length;
      int given_inverted;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), given_inverted)) begin
        $display("scan_shift: no length or inversion given for chain %0d", chain);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
      length[chain] = given_length;
      inverted[chain] = given_inverted;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // inputs change at the falling edge; outputs are read a quarter period after the rising edge
    for (int k = 0; k < longest + PATTERN; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, k);
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k + 1 >= length[chain] && compared[chain] < PATTERN) begin
          logic expected;
          expected = pattern_bit(chain, k + 1 - length[chain]) ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift: chain %0d, edge %0d: scan_out %b, expected %b", chain, k + 1, scan_out[chain],
                       expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN)
        failures++;
    end
    if (failures == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
