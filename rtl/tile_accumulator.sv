// Accumulator banks
//
// Sixteen 56-bit accumulators with NaN flags sit in four row banks, and the row
// of the beat in stage 5 selects the bank. Each column adds its 40-bit sum to
// the selected accumulator in this one cycle, or loads the sum on the first
// k-group of a block or job, when no bank is selected. On the last k-group the
// result goes to the drain buffer and the bank is left alone.

module tile_accumulator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [1:0]       row,
  input  logic [3:0]       read,
  input  logic             last,
  input  logic [3:0][39:0] column_sums,
  input  logic [3:0]       column_nans,
  output logic [3:0][55:0] results,
  output logic [3:0]       result_nans
);

  // Row banks
  logic [3:0][3:0][55:0] bank_values;
  logic [3:0][3:0]       bank_nans;

  for (genvar r = 0; r < 4; r++) begin : g_bank
    logic             bank_clock;
    logic [3:0][55:0] values;
    logic [3:0]       nans;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (valid && !last && row == r),
      .scan_en (scan_en),
      .gclk    (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      values <= results;
      nans <= result_nans;
    end

    assign bank_values[r] = values;
    assign bank_nans[r] = nans;
  end

  // Accumulate
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [55:0] previous;
    logic        previous_nan;

    always_comb begin
      previous = 56'd0;
      previous_nan = 1'b0;
      for (int r = 0; r < 4; r++) begin
        previous = previous | ({56{read[r]}} & bank_values[r][c]);
        previous_nan = previous_nan | (read[r] & bank_nans[r][c]);
      end
    end

    assign results[c] = previous + {{16{column_sums[c][39]}}, column_sums[c]};
    assign result_nans[c] = previous_nan | column_nans[c];
  end

endmodule
