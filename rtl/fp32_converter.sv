// FP32 converter
//
// Four lanes turn 56-bit two's complement sums (LSB 2^-18) into FP32, rounded
// to nearest with ties to even. Three stages take the magnitude, shift out its
// leading zero bytes and then its leading zero bits, and the rounding and
// packing run into the result buffer's queue. A zero sum gives +0.0 and a NaN
// flag the canonical NaN. Sums stay inside the normal range.

module fp32_converter (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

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

  // Stage valids and clocks
  logic magnitude_valid;
  logic bytes_valid;
  logic magnitude_clock;
  logic bytes_clock;
  logic bits_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      bytes_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid;
      bytes_valid <= magnitude_valid;
      out_valid <= bytes_valid;
    end
  end

  clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clock)
  );

  clock_gate u_bytes_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (bytes_clock)
  );

  clock_gate u_bits_gate (
    .clk     (clk),
    .enable  (bytes_valid),
    .scan_en (scan_en),
    .gclk    (bits_clock)
  );

  // Tags
  logic [1:0]  magnitude_row_index;
  logic [15:0] magnitude_block;
  logic        magnitude_parity;
  logic        magnitude_last;
  logic [1:0]  bytes_row_index;
  logic [15:0] bytes_block;
  logic        bytes_parity;
  logic        bytes_last;

  always_ff @(posedge magnitude_clock) begin
    magnitude_row_index <= in_row_index;
    magnitude_block <= in_block;
    magnitude_parity <= in_parity;
    magnitude_last <= in_last;
  end

  always_ff @(posedge bytes_clock) begin
    bytes_row_index <= magnitude_row_index;
    bytes_block <= magnitude_block;
    bytes_parity <= magnitude_parity;
    bytes_last <= magnitude_last;
  end

  always_ff @(posedge bits_clock) begin
    out_row_index <= bytes_row_index;
    out_block <= bytes_block;
    out_parity <= bytes_parity;
    out_last <= bytes_last;
  end

  for (genvar c = 0; c < 4; c++) begin : g_lane
    // Magnitude
    logic [55:0] sum;
    logic [55:0] magnitude;
    logic        magnitude_sign;
    logic        magnitude_nan;

    assign sum = in_row[57*c +: 56];

    always_ff @(posedge magnitude_clock) begin
      magnitude <= sum[55] ? -sum : sum;
      magnitude_sign <= sum[55];
      magnitude_nan <= in_row[57*c + 56];
    end

    // Leading zero bytes
    logic [6:0]  byte_nonzero;
    logic [2:0]  byte_zeros;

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

    logic [55:0] shifted;
    logic [2:0]  shifted_bytes;
    logic        sign;
    logic        nan;

    always_ff @(posedge bytes_clock) begin
      shifted <= magnitude << {byte_zeros, 3'd0};
      shifted_bytes <= byte_zeros;
      sign <= magnitude_sign;
      nan <= magnitude_nan;
    end

    // Leading zero bits
    logic [2:0]  bit_zeros;
    logic [55:0] normalized;

    always_comb begin
      bit_zeros = 3'd7;
      for (int i = 7; i >= 0; i--) begin
        if (shifted[55 - i]) begin
          bit_zeros = 3'(i);
        end
      end
    end

    assign normalized = shifted << bit_zeros;

    // Hidden bit, 23 fraction bits, guard and sticky
    logic [22:0] mantissa;
    logic        guard;
    logic        sticky;
    logic [7:0]  exponent;
    logic        rounded_sign;
    logic        rounded_nan;
    logic        rounded_zero;

    // An MSB at bit 55 of the sum is 2^37, that is a biased exponent of 164
    always_ff @(posedge bits_clock) begin
      mantissa <= normalized[54:32];
      guard <= normalized[31];
      sticky <= normalized[30:0] != 31'd0;
      exponent <= 8'd164 - {2'd0, shifted_bytes, bit_zeros};
      rounded_sign <= sign;
      rounded_nan <= nan;
      rounded_zero <= !normalized[55];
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
