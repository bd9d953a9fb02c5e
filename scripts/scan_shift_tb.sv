`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  // bits shifted past the longest chain
  localparam int EXTRA = 96;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // both clocks at 100 MHz in mode shift
  always #(HALF_PERIOD) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  bit sent [CHAINS][$];
  int longest;
  int compared [CHAINS];
  int wrong [CHAINS];
  int faults;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    // a new bit goes in at each falling edge, and scan_out is read just before it
    for (int edges = 0; edges <= longest + EXTRA; edges++) begin
      if (edges > 0) begin
        @(negedge clk);
      end
      foreach (LENGTH[chain]) begin
        if (edges >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
      end
      foreach (LENGTH[chain]) begin
        bit value;
        value = $urandom_range(1);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    faults = 0;
    foreach (LENGTH[chain]) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", compared[chain], wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] < EXTRA) begin
        faults++;
      end
    end
    if (faults > 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as traced", faults, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shift as traced", CHAINS);
    end
    $finish;
  end

endmodule
