// FP32 converter
//
// Four lanes turn 56-bit two's complement sums (LSB 2^-18) into FP32, rounded
// to nearest with ties to even. The first stage takes the magnitude, the
// second counts leading zeros by bytes and then bits and normalizes, and the
// rounding and packing run into the result buffer's register. A zero sum gives
// +0.0 and a NaN flag the canonical NaN. Sums stay inside the normal range.

module fp32_converter (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              in_valid,
  input  logic [4*57-1:0]   in_row,
  input  logic [1:0]        in_row_index,
  input  logic [15:0]       in_block,
  input  logic              in_parity,
  input  logic              in_last,

  output logic              out_valid,
  output logic [127:0]      out_data,
  output logic [1:0]        out_row_index,
  output logic [15:0]       out_block,
  output logic              out_parity,
  output logic              out_last
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Stage valid and tags
  logic        magnitude_valid;
  logic [1:0]  magnitude_row_index;
  logic [15:0] magnitude_block;
  logic        magnitude_parity;
  logic        magnitude_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid;
      out_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      magnitude_row_index <= in_row_index;
      magnitude_block <= in_block;
      magnitude_parity <= in_parity;
      magnitude_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      out_row_index <= magnitude_row_index;
      out_block <= magnitude_block;
      out_parity <= magnitude_parity;
      out_last <= magnitude_last;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_lane
    // Magnitude
    logic [55:0] sum;
    logic        sum_nan;
    logic [55:0] magnitude;
    logic        sign;
    logic        nan;

    assign sum = in_row[57*c +: 56];
    assign sum_nan = in_row[57*c + 56];

    always_ff @(posedge clk) begin
      if (in_valid) begin
        magnitude <= sum[55] ? -sum : sum;
        sign <= sum[55];
        nan <= sum_nan;
      end
    end

    // Leading zeros, by byte and then by bit
    logic [6:0]  byte_nonzero;
    logic [2:0]  byte_zeros;
    logic [55:0] byte_shifted;
    logic [2:0]  bit_zeros;
    logic [55:0] normalized;

    for (genvar b = 0; b < 7; b++) begin : g_byte
      assign byte_nonzero[b] = magnitude[55 - 8*b -: 8] != 8'd0;
    end

    always_comb begin
      byte_zeros = 3'd7;
      for (int b = 6; b >= 0; b--) begin
        if (byte_nonzero[b]) begin
          byte_zeros = 3'(b);
        end
      end
    end

    assign byte_shifted = magnitude << {byte_zeros, 3'd0};

    always_comb begin
      bit_zeros = 3'd7;
      for (int i = 7; i >= 0; i--) begin
        if (byte_shifted[55 - i]) begin
          bit_zeros = 3'(i);
        end
      end
    end

    assign normalized = byte_shifted << bit_zeros;

    // Normalized register: hidden bit, 23 fraction bits, guard and sticky
    logic [22:0] mantissa;
    logic        guard;
    logic        sticky;
    logic [7:0]  exponent;
    logic        rounded_sign;
    logic        rounded_nan;
    logic        rounded_zero;

    // An MSB at bit 55 of the sum is 2^37, that is a biased exponent of 164
    always_ff @(posedge clk) begin
      if (magnitude_valid) begin
        mantissa <= normalized[54:32];
        guard <= normalized[31];
        sticky <= normalized[30:0] != 31'd0;
        exponent <= 8'd164 - {2'd0, byte_zeros, bit_zeros};
        rounded_sign <= sign;
        rounded_nan <= nan;
        rounded_zero <= !normalized[55];
      end
    end

    // Round to nearest even; a carry out of the fraction moves into the exponent
    logic        round_up;
    logic [30:0] packed_magnitude;

    assign round_up = guard && (sticky || mantissa[0]);
    assign packed_magnitude = {exponent, mantissa} + {30'd0, round_up};

    always_comb begin
      if (rounded_nan) begin
        out_data[32*c +: 32] = CANONICAL_NAN;
      end else if (rounded_zero) begin
        out_data[32*c +: 32] = 32'd0;
      end else begin
        out_data[32*c +: 32] = {rounded_sign, packed_magnitude};
      end
    end
  end

endmodule
