// Column reduction tree
//
// The tree adds the eight aligned lane products of one weight column. Stage 3
// compresses them to a sum and a carry vector with four levels of 3:2 carry-save
// adders, and stage 4 adds those two into a 40-bit column sum. All arithmetic is
// modulo 2^40, which holds every sum of eight 37-bit products exactly.

module tile_reduction_tree (
  input  logic             clk,
  input  logic [7:0][36:0] products,
  input  logic [7:0]       nans,
  output logic [39:0]      sum,
  output logic             nan
);

  // Carry of a 3:2 stage, one place up
  function automatic logic [39:0] carry(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sign extension
  logic [7:0][39:0] terms;

  for (genvar k = 0; k < 8; k++) begin : g_term
    assign terms[k] = {{3{products[k][36]}}, products[k]};
  end

  // First level
  logic [39:0] level1_sum_low;
  logic [39:0] level1_carry_low;
  logic [39:0] level1_sum_high;
  logic [39:0] level1_carry_high;

  assign level1_sum_low = terms[0] ^ terms[1] ^ terms[2];
  assign level1_carry_low = carry(terms[0], terms[1], terms[2]);
  assign level1_sum_high = terms[3] ^ terms[4] ^ terms[5];
  assign level1_carry_high = carry(terms[3], terms[4], terms[5]);

  // Second level
  logic [39:0] level2_sum_low;
  logic [39:0] level2_carry_low;
  logic [39:0] level2_sum_high;
  logic [39:0] level2_carry_high;

  assign level2_sum_low = level1_sum_low ^ level1_carry_low ^ level1_sum_high;
  assign level2_carry_low = carry(level1_sum_low, level1_carry_low, level1_sum_high);
  assign level2_sum_high = level1_carry_high ^ terms[6] ^ terms[7];
  assign level2_carry_high = carry(level1_carry_high, terms[6], terms[7]);

  // Third level
  logic [39:0] level3_sum;
  logic [39:0] level3_carry;

  assign level3_sum = level2_sum_low ^ level2_carry_low ^ level2_sum_high;
  assign level3_carry = carry(level2_sum_low, level2_carry_low, level2_sum_high);

  // Fourth level
  // Two of its inputs are carries with a zero LSB, so its own carry into bit 1
  // is always zero and the carry vector starts at bit 2.
  logic [39:0] level4_sum;
  logic [39:2] level4_carry;

  assign level4_sum = level3_sum ^ level3_carry ^ level2_carry_high;
  assign level4_carry = (level3_sum[38:1] & level3_carry[38:1]) | (level3_sum[38:1] & level2_carry_high[38:1]) | (level3_carry[38:1] & level2_carry_high[38:1]);

  // Stage 3 register
  logic [39:0] stage3_sum;
  logic [39:2] stage3_carry;
  logic        stage3_nan;

  always_ff @(posedge clk) begin
    stage3_sum <= level4_sum;
    stage3_carry <= level4_carry;
    stage3_nan <= |nans;
  end

  // Stage 4 carry-propagate add
  always_ff @(posedge clk) begin
    sum <= stage3_sum + {stage3_carry, 2'b00};
    nan <= stage3_nan;
  end

endmodule
