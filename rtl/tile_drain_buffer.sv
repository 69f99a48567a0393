// Drain buffer
//
// The last k-group of a partial writes its four rows here instead of into the
// accumulators, and the buffer sends the sixteen words in row-major order, one a
// cycle, while the next block runs. A row is reserved when the sequencer admits
// its beat, holds data once stage 5 has written it, and frees when its fourth
// word moves to the output register.

module tile_drain_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             reserve,
  input  logic [1:0]       reserve_row,
  output logic [3:0]       row_reserved,
  input  logic             valid,
  input  logic [1:0]       row,
  input  logic             last,
  input  logic             last_partial,
  input  logic             parity,
  input  logic [3:0][55:0] results,
  input  logic [3:0]       result_nans,
  output logic [63:0]      acc_data,
  output logic             acc_valid,
  input  logic             acc_ready
);

  // Rows
  logic [3:0]            row_filled;
  logic [3:0][3:0][55:0] row_values;
  logic [3:0][3:0]       row_nans;
  logic [3:0]            row_last_partial;
  logic [3:0]            row_parity;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic             row_clock;
    logic [3:0][55:0] values;
    logic [3:0]       nans;
    logic             partial_end;
    logic             job_parity;

    assign row_filled[r] = valid && last && row == r;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (row_filled[r]),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      values <= results;
      nans <= result_nans;
      partial_end <= last_partial;
      job_parity <= parity;
    end

    assign row_values[r] = values;
    assign row_nans[r] = nans;
    assign row_last_partial[r] = partial_end;
    assign row_parity[r] = job_parity;
  end

  // Read pointer and output register
  logic [1:0]  read_row;
  logic [1:0]  read_column;
  logic [3:0]  row_written;
  logic        output_load;
  logic        row_done;
  logic [59:0] word;
  logic        output_valid;

  assign output_load = row_written[read_row] && (!output_valid || acc_ready);
  assign row_done = output_load && read_column == 2'd3;

  assign word = {row_parity[read_row],
                 row_last_partial[read_row],
                 read_row == 2'd3 && read_column == 2'd3,
                 row_nans[read_row][read_column],
                 row_values[read_row][read_column]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_row <= 2'd0;
      read_column <= 2'd0;
      output_valid <= 1'b0;
    end else begin
      if (output_load) begin
        {read_row, read_column} <= {read_row, read_column} + 4'd1;
      end
      output_valid <= output_load || (output_valid && !acc_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      acc_data[59:0] <= word;
    end
  end

  assign acc_data[63:60] = 4'd0;
  assign acc_valid = reset_n && output_valid;

  // Row states
  logic [3:0] row_freed;
  logic [3:0] row_claimed;

  for (genvar r = 0; r < 4; r++) begin : g_state
    assign row_freed[r] = row_done && read_row == r;
    assign row_claimed[r] = reserve && reserve_row == r;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_reserved <= 4'd0;
      row_written <= 4'd0;
    end else begin
      row_reserved <= (row_reserved & ~row_freed) | row_claimed;
      row_written <= (row_written & ~row_freed) | row_filled;
    end
  end

endmodule
