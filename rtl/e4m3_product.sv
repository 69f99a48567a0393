// E4M3 multiply-align lane
//
// The lane forms the exact product of one activation and one weight and places
// it in a 37-bit two's complement word whose LSB is 2^-18. The first stage
// decodes both operands (subnormals at exponent 0, NaN at x.1111.111) and
// multiplies the 4-bit significands, and the second applies the sign and shifts
// the product by the exponent sum. A NaN operand gives a zero product and raises
// the lane's NaN flag.

module e4m3_product (
  input  logic        clk,
  input  logic [7:0]  activation,
  input  logic [7:0]  weight,
  output logic [36:0] aligned,
  output logic        nan
);

  // Decode
  logic       activation_normal;
  logic       weight_normal;
  logic [3:0] activation_significand;
  logic [3:0] weight_significand;
  logic [3:0] activation_exponent;
  logic [3:0] weight_exponent;
  logic       operand_nan;

  assign activation_normal = |activation[6:3];
  assign weight_normal = |weight[6:3];
  assign activation_significand = {activation_normal, activation[2:0]};
  assign weight_significand = {weight_normal, weight[2:0]};
  assign activation_exponent = {activation[6:4], activation[3] | ~activation_normal};
  assign weight_exponent = {weight[6:4], weight[3] | ~weight_normal};
  assign operand_nan = (&activation[6:0]) | (&weight[6:0]);

  // Significand product and exponent sum
  logic [7:0] magnitude;
  logic [4:0] shift;

  assign magnitude = operand_nan ? 8'd0 : activation_significand * weight_significand;
  assign shift = 5'(activation_exponent) + 5'(weight_exponent) - 5'd2;

  // Stage 1 register
  logic [7:0] stage1_magnitude;
  logic       stage1_negative;
  logic [4:0] stage1_shift;
  logic       stage1_nan;

  always_ff @(posedge clk) begin
    stage1_magnitude <= magnitude;
    stage1_negative <= activation[7] ^ weight[7];
    stage1_shift <= shift;
    stage1_nan <= operand_nan;
  end

  // Sign and align
  logic [8:0]  signed_magnitude;
  logic [36:0] extended;

  assign signed_magnitude = stage1_negative ? 9'd0 - {1'b0, stage1_magnitude} : {1'b0, stage1_magnitude};
  assign extended = {{28{signed_magnitude[8]}}, signed_magnitude};

  // Stage 2 register
  always_ff @(posedge clk) begin
    aligned <= extended << stage1_shift;
    nan <= stage1_nan;
  end

endmodule
