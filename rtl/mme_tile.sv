// Compute tile
//
// The tile takes one operand beat a cycle, one batch row of a k-group, and
// updates the four accumulators of that row: 32 lanes multiply and align the
// products, four trees add each weight column, and stage 5 accumulates. Results
// of each partial leave through the drain buffer one word a cycle. Stages run
// from the skid and staging registers (0) through the lanes (1, 2) and trees
// (3, 4) to the accumulators (5).

module mme_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [127:0] op_data,
  input  logic         op_valid,
  output logic         op_ready,
  output logic [63:0]  acc_data,
  output logic         acc_valid,
  input  logic         acc_ready,
  input  logic         job_valid,
  input  logic [12:0]  job_offset,
  input  logic [29:0]  job_count,
  input  logic [13:0]  job_groups,
  input  logic         job_parity
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // Sequencer
  logic            skid_load;
  logic            skid_select;
  logic            activation_load;
  logic [1:0][3:0] weight_load;
  logic            read_select;
  logic            reserve;
  logic [1:0]      reserve_row;
  logic [3:0]      row_reserved;
  logic            stage4_valid;
  logic [1:0]      stage4_row;
  logic [3:0]      stage4_read;
  logic            stage4_last;
  logic            stage4_last_partial;
  logic            stage4_parity;

  tile_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .job_valid           (job_valid),
    .job_offset          (job_offset),
    .job_count           (job_count),
    .job_groups          (job_groups),
    .job_parity          (job_parity),
    .row_reserved        (row_reserved),
    .skid_load           (skid_load),
    .skid_select         (skid_select),
    .activation_load     (activation_load),
    .weight_load         (weight_load),
    .read_select         (read_select),
    .reserve             (reserve),
    .reserve_row         (reserve_row),
    .stage4_valid        (stage4_valid),
    .stage4_row          (stage4_row),
    .stage4_read         (stage4_read),
    .stage4_last         (stage4_last),
    .stage4_last_partial (stage4_last_partial),
    .stage4_parity       (stage4_parity)
  );

  // Staging
  logic [63:0]          activation;
  logic [3:0][7:0][7:0] weights;

  tile_staging u_staging (
    .clk             (clk),
    .scan_en         (scan_en),
    .op_data         (op_data),
    .skid_load       (skid_load),
    .skid_select     (skid_select),
    .activation_load (activation_load),
    .weight_load     (weight_load),
    .read_select     (read_select),
    .activation      (activation),
    .weights         (weights)
  );

  // Lanes and trees
  logic [3:0][39:0] column_sums;
  logic [3:0]       column_nans;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [7:0][36:0] products;
    logic [7:0]       nans;

    for (genvar k = 0; k < 8; k++) begin : g_lane
      e4m3_product u_lane (
        .clk        (clk),
        .activation (activation[8*k +: 8]),
        .weight     (weights[c][k]),
        .aligned    (products[k]),
        .nan        (nans[k])
      );
    end

    tile_reduction_tree u_tree (
      .clk      (clk),
      .products (products),
      .nans     (nans),
      .sum      (column_sums[c]),
      .nan      (column_nans[c])
    );
  end

  // Accumulators
  logic [3:0][55:0] results;
  logic [3:0]       result_nans;

  tile_accumulator u_accumulator (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid       (stage4_valid),
    .row         (stage4_row),
    .read        (stage4_read),
    .last        (stage4_last),
    .column_sums (column_sums),
    .column_nans (column_nans),
    .results     (results),
    .result_nans (result_nans)
  );

  // Drain
  tile_drain_buffer u_drain (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .reserve_row  (reserve_row),
    .row_reserved (row_reserved),
    .valid        (stage4_valid),
    .row          (stage4_row),
    .last         (stage4_last),
    .last_partial (stage4_last_partial),
    .parity       (stage4_parity),
    .results      (results),
    .result_nans  (result_nans),
    .acc_data     (acc_data),
    .acc_valid    (acc_valid),
    .acc_ready    (acc_ready)
  );

endmodule
