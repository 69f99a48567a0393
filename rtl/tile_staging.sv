// Operand staging
//
// A beat either enters stage 0 directly or waits in the skid register while the
// sequencer holds it back. Stage 0 holds the activation row and two weight
// blocks: the sequencer writes one column (quarter) of the next block with each
// beat and reads the other block, and the two swap after every k-group. The
// block being read is chosen by the select bit that travels with the beat.

module tile_staging (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [127:0]         op_data,
  input  logic                 skid_load,
  input  logic                 skid_select,
  input  logic                 activation_load,
  input  logic [1:0][3:0]      weight_load,
  input  logic                 read_select,
  output logic [63:0]          activation,
  output logic [3:0][7:0][7:0] weights
);

  // Skid register
  logic [127:0] skid_data;
  logic [127:0] beat;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= op_data;
    end
  end

  assign beat = skid_select ? skid_data : op_data;

  // Activation register
  logic activation_clock;

  clock_gate u_activation_gate (
    .clk     (clk),
    .enable  (activation_load),
    .scan_en (scan_en),
    .gclk    (activation_clock)
  );

  always_ff @(posedge activation_clock) begin
    activation <= beat[63:0];
  end

  // Weight buffers by column
  logic [1:0][3:0][63:0] weight_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        quarter_clock;
      logic [63:0] column;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (weight_load[b][q]),
        .scan_en (scan_en),
        .gclk    (quarter_clock)
      );

      always_ff @(posedge quarter_clock) begin
        column <= beat[127:64];
      end

      assign weight_buffer[b][q] = column;
    end
  end

  // Read side
  assign weights = read_select ? weight_buffer[1] : weight_buffer[0];

endmodule
