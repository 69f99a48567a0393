// Scan shift of a routed netlist: a random pattern in at every scan input, out after each chain's length
`timescale 1ns / 1ps

module scan_flush_tb;
  `include "chains.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // Each output is sampled and each input driven at the falling edge, so the
  // bit driven at fall n comes out at fall n + length, inverted where the chain
  // holds an odd count of inversions.
  int longest;
  logic sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    end
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int age;
        age = cycle - LENGTH[c];
        if (age >= 0 && age < PATTERN_BITS) begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (sent[c][age] ^ INVERT[c])) begin
            mismatches[c]++;
          end
        end
        sent[c].push_back(1'($urandom));
        scan_in[SOURCE[c]] = sent[c][cycle];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               c, LENGTH[c], compared[c], mismatches[c], unknown[c]);
    end
    $display("scan flush done");
    $finish;
  end
endmodule
