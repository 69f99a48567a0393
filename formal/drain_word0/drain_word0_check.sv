// Word-0 rule of the drain buffer, checked inside the whole tile

// The kit's clock gate has no RTL model. It clocks only data registers, and
// the proof script fails if any instance of it is left in the model.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module drain_word0_check (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] row_written,
  input  logic [1:0] read_row,
  input  logic [1:0] read_column,
  input  logic [3:0] row_reserved,
  input  logic       last_row_held,
  input  logic       partial_start,
  input  logic       output_load
);

  // Registers hold any value until the tile's first reset, so checking
  // starts in the cycle after the drain's reset input was low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Words 1 to 3 of row 0
  logic later_word;

  assign later_word = row_written[0] && read_row == 2'd0 && read_column != 2'd0;

  always_comb begin
    if (reset_seen && later_word) begin
      word0_hold: assert (row_reserved[3] || last_row_held);
    end
  end

  // Reached states
  always_comb begin
    if (reset_seen) begin
      row0_last_word: cover (later_word && read_column == 2'd3);
      word0_on_held_beat: cover (output_load && partial_start && !row_reserved[3] && last_row_held);
    end
  end

endmodule

bind tile_drain_buffer drain_word0_check u_word0_check (.*);

module drain_word0_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  input  logic [127:0] op_data,
  input  logic         op_valid,
  input  logic         acc_ready,
  input  logic         job_valid,
  input  logic [12:0]  job_offset,
  input  logic [29:0]  job_count,
  input  logic [13:0]  job_groups,
  input  logic         job_parity
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  mme_tile u_tile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (),
    .op_data    (op_data),
    .op_valid   (op_valid),
    .op_ready   (),
    .acc_data   (),
    .acc_valid  (),
    .acc_ready  (acc_ready),
    .job_valid  (job_valid),
    .job_offset (job_offset),
    .job_count  (job_count),
    .job_groups (job_groups),
    .job_parity (job_parity)
  );

endmodule
