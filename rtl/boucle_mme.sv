// Boucle-MME engine
//
// The tiles compute partials of an evenly split iteration space, and the south
// strip does the rest: the command decoder admits jobs, the splitter sends each
// tile its share, a collector under each tile column buffers partials, whole
// blocks go straight to the FP32 converter, and segments of split blocks wait
// in the partial buffer until the fixup unit adds them and converts the sum.

module boucle_mme #(
  parameter int NUM_TILES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_TILES*128-1:0] op_data,
  input  logic [NUM_TILES-1:0]     op_valid,
  output logic [NUM_TILES-1:0]     op_ready,

  input  logic [63:0]              cmd_data,
  input  logic                     cmd_valid,
  output logic                     cmd_ready,

  output logic [127:0]             res_data,
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [15:0]              res_block,
  output logic [1:0]               res_row,
  output logic [7:0]               res_job,
  output logic                     res_last,

  output logic                     busy,
  output logic                     cmd_error,

  input  logic                     scan_en,
  // Inputs of the strip's own chains are connected after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]               scan_out
);

  // The result queue and port register hold 11 beats. A block's beats stay
  // counted from its grant until they leave the port, so at each grant the two
  // blocks before it still hold 7, and 7 + 4 lets blocks follow every 4 cycles.
  localparam int RESULT_DEPTH = 10;

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Command decoder
  logic        splitter_idle;
  logic        job_start;
  logic        job_start_parity;
  logic [15:0] job_blocks;
  logic [13:0] job_groups_in;
  logic [4:0]  job_tiles;
  logic [15:0] job_tags;
  logic        beat_sent;
  logic        res_parity;

  command_decoder #(
    .NUM_TILES (NUM_TILES)
  ) u_command_decoder (
    .clk             (clk),
    .reset_n         (reset_n),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_error       (cmd_error),
    .busy            (busy),
    .splitter_idle   (splitter_idle),
    .job_start       (job_start),
    .job_parity      (job_start_parity),
    .job_blocks      (job_blocks),
    .job_groups      (job_groups_in),
    .job_tiles       (job_tiles),
    .job_tags        (job_tags),
    .job_done        (beat_sent && res_last),
    .job_done_parity (res_parity)
  );

  // Splitter and job bus
  logic [1:0]           split_done;
  logic [NUM_TILES-1:0] job_valid;
  logic [12:0]          job_offset;
  logic [29:0]          job_count;
  logic [13:0]          job_groups;
  logic                 job_parity;
  logic                 table_valid;
  logic [3:0]           table_tile;
  logic [15:0]          table_block;
  logic                 table_continues;
  logic                 table_begins;
  logic [3:0]           table_owner;
  logic                 begin_valid;
  logic                 extend_valid;

  splitter #(
    .NUM_TILES (NUM_TILES)
  ) u_splitter (
    .clk             (clk),
    .reset_n         (reset_n),
    .start           (job_start),
    .start_parity    (job_start_parity),
    .start_blocks    (job_blocks),
    .start_groups    (job_groups_in),
    .start_tiles     (job_tiles),
    .idle            (splitter_idle),
    .split_done      (split_done),
    .job_valid       (job_valid),
    .job_offset      (job_offset),
    .job_count       (job_count),
    .job_groups      (job_groups),
    .job_parity      (job_parity),
    .table_valid     (table_valid),
    .table_tile      (table_tile),
    .table_block     (table_block),
    .table_continues (table_continues),
    .table_begins    (table_begins),
    .table_owner     (table_owner),
    .begin_valid     (begin_valid),
    .extend_valid    (extend_valid)
  );

  // Tiles, with the column scan chains running south to north
  logic [NUM_TILES-1:0][63:0] acc_data;
  logic [NUM_TILES-1:0]       acc_valid;
  logic [NUM_TILES-1:0]       acc_ready;
  logic [NUM_TILES-1:0][1:0]  tile_scan_in;
  logic [NUM_TILES-1:0][1:0]  tile_scan_out;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    if (t < 4) begin : g_south
      assign tile_scan_in[t] = scan_in[2*t +: 2];
    end else begin : g_chain
      assign tile_scan_in[t] = tile_scan_out[t-4];
    end

    mme_tile u_tile (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .scan_in    (tile_scan_in[t]),
      .scan_out   (tile_scan_out[t]),
      .op_data    (op_data[128*t +: 128]),
      .op_valid   (op_valid[t]),
      .op_ready   (op_ready[t]),
      .acc_data   (acc_data[t]),
      .acc_valid  (acc_valid[t]),
      .acc_ready  (acc_ready[t]),
      .job_valid  (job_valid[t]),
      .job_offset (job_offset),
      .job_count  (job_count),
      .job_groups (job_groups),
      .job_parity (job_parity)
    );
  end

  // The strip's own chains are stitched after placement
  for (genvar c = 0; c < 4; c++) begin : g_scan_out
    assign scan_out[2*c +: 2] = tile_scan_out[c + 4*((NUM_TILES - 1 - c) / 4)];
  end

  assign scan_out[9:8] = 2'b00;

  // Collectors
  logic [3:0]           convert_request;
  logic [3:0]           convert_grant;
  logic [3:0]           write_request;
  logic [3:0]           write_grant;
  logic [3:0][227:0]    collector_row;
  logic [3:0][15:0]     collector_block;
  logic [3:0]           collector_parity;
  logic [3:0][5:0]      collector_slot;
  logic [3:0][3:0]      collector_owner;
  logic [3:0][15:0]     collector_next_block;
  logic [3:0]           head_tile;
  logic                 head_parity;

  for (genvar c = 0; c < 4; c++) begin : g_collector
    localparam int TILES = (NUM_TILES - c + 3) / 4;

    logic [TILES-1:0][63:0] column_data;
    logic [TILES-1:0]       column_valid;
    logic [TILES-1:0]       column_ready;

    for (genvar k = 0; k < TILES; k++) begin : g_row
      assign column_data[k] = acc_data[4*k + c];
      assign column_valid[k] = acc_valid[4*k + c];
      assign acc_ready[4*k + c] = column_ready[k];
    end

    collector #(
      .COLUMN (c),
      .TILES  (TILES)
    ) u_collector (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .acc_data        (column_data),
      .acc_valid       (column_valid),
      .acc_ready       (column_ready),
      .table_valid     (table_valid),
      .table_tile      (table_tile),
      .table_parity    (job_parity),
      .table_block     (table_block),
      .table_continues (table_continues),
      .table_begins    (table_begins),
      .table_owner     (table_owner),
      .split_done      (split_done),
      .convert_request (convert_request[c]),
      .convert_grant   (convert_grant[c]),
      .write_request   (write_request[c]),
      .write_grant     (write_grant[c]),
      .row_data        (collector_row[c]),
      .partial_block   (collector_block[c]),
      .partial_parity  (collector_parity[c]),
      .partial_slot    (collector_slot[c]),
      .partial_owner   (collector_owner[c]),
      .lookup_entry    ({head_tile[3:2], head_parity}),
      .lookup_block    (collector_next_block[c])
    );
  end

  // Partial buffer
  logic         land_valid;
  logic [3:0]   land_owner;
  logic         land_parity;
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_taken;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [227:0] ram_data;
  logic [1:0][127:0] ram_read_data;

  partial_port u_partial_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_grant   (write_grant),
    .row_data      (collector_row),
    .slot          (collector_slot),
    .owner         (collector_owner),
    .parity        (collector_parity),
    .land_valid    (land_valid),
    .land_owner    (land_owner),
    .land_parity   (land_parity),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_taken    (read_taken),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_data      (ram_data)
  );

  // Columns 0 and 1 in the first SRAM, 2 and 3 in the second, one per half word
  for (genvar i = 0; i < 2; i++) begin : g_ram
    logic [127:0] write_data;

    assign write_data = {7'd0, ram_data[114*i + 57 +: 57], 7'd0, ram_data[114*i +: 57]};

    partial_ram u_partial_ram (
      .clk   (clk),
      .ce    (ram_enable),
      .we    (ram_write),
      .addr  (ram_address),
      .wdata (write_data),
      .rdata (ram_read_data[i])
    );
  end

  // Semaphores
  logic        complete;
  logic        head_valid;
  logic [4:0]  head_expected;
  logic        head_pop;

  semaphore_table #(
    .NUM_TILES (NUM_TILES)
  ) u_semaphore_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .split_parity  (job_parity),
    .begin_valid   (begin_valid),
    .begin_tile    (table_tile),
    .extend_valid  (extend_valid),
    .extend_owner  (table_owner),
    .land_valid    (land_valid),
    .land_owner    (land_owner),
    .land_parity   (land_parity),
    .complete      (complete),
    .head_valid    (head_valid),
    .head_tile     (head_tile),
    .head_parity   (head_parity),
    .head_expected (head_expected),
    .head_pop      (head_pop)
  );

  // Fixup
  logic         fixup_request;
  logic         fixup_grant;
  logic         fixup_row_valid;
  logic [1:0]   fixup_row_index;
  logic [227:0] fixup_row;
  logic [15:0]  fixup_block;
  logic         fixup_parity;

  fixup u_fixup (
    .clk             (clk),
    .reset_n         (reset_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .complete        (complete),
    .head_valid      (head_valid),
    .head_tile       (head_tile),
    .head_parity     (head_parity),
    .head_expected   (head_expected),
    .head_next_block (collector_next_block[head_tile[1:0]]),
    .head_pop        (head_pop),
    .convert_request (fixup_request),
    .convert_grant   (fixup_grant),
    .row_valid       (fixup_row_valid),
    .row_index       (fixup_row_index),
    .row_data        (fixup_row),
    .row_block       (fixup_block),
    .row_parity      (fixup_parity),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_taken      (read_taken),
    .read_data       (ram_read_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_row         (res_row),
    .res_block       (res_block),
    .res_parity      (res_parity)
  );

  // Converter
  logic         convert_valid;
  logic [227:0] convert_row;
  logic [1:0]   convert_row_index;
  logic [15:0]  convert_block;
  logic         convert_parity;
  logic         convert_last;

  converter_arbiter #(
    .CAPACITY (RESULT_DEPTH + 1)
  ) u_converter_arbiter (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .collector_request    (convert_request),
    .collector_grant      (convert_grant),
    .collector_row        (collector_row),
    .collector_block      (collector_block),
    .collector_parity     (collector_parity),
    .fixup_request        (fixup_request),
    .fixup_request_parity (head_parity),
    .fixup_grant          (fixup_grant),
    .fixup_row_valid      (fixup_row_valid),
    .fixup_row_index      (fixup_row_index),
    .fixup_row            (fixup_row),
    .fixup_block          (fixup_block),
    .fixup_parity         (fixup_parity),
    .job_start            (job_start),
    .job_parity           (job_start_parity),
    .job_blocks           (job_blocks),
    .beat_sent            (beat_sent),
    .convert_valid        (convert_valid),
    .convert_row          (convert_row),
    .convert_row_index    (convert_row_index),
    .convert_block        (convert_block),
    .convert_parity       (convert_parity),
    .convert_last         (convert_last)
  );

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_row_index;
  logic [15:0]  beat_block;
  logic         beat_parity;
  logic         beat_last;

  fp32_converter u_fp32_converter (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .in_valid      (convert_valid),
    .in_row        (convert_row),
    .in_row_index  (convert_row_index),
    .in_block      (convert_block),
    .in_parity     (convert_parity),
    .in_last       (convert_last),
    .out_valid     (beat_valid),
    .out_data      (beat_data),
    .out_row_index (beat_row_index),
    .out_block     (beat_block),
    .out_parity    (beat_parity),
    .out_last      (beat_last)
  );

  // Result stream
  result_buffer #(
    .DEPTH (RESULT_DEPTH)
  ) u_result_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .in_row_index (beat_row_index),
    .in_block     (beat_block),
    .in_parity    (beat_parity),
    .in_last      (beat_last),
    .job_tags     (job_tags),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_block    (res_block),
    .res_row      (res_row),
    .res_job      (res_job),
    .res_last     (res_last),
    .res_parity   (res_parity),
    .beat_sent    (beat_sent)
  );

endmodule
