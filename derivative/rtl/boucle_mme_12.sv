// Twelve-tile engine
//
// The engine with a 4 x 3 tile array. It carries the same ports as the
// sixteen-tile top at the narrower operand widths, and its own name, so that a
// chip can hold both.

module boucle_mme_12 (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [1535:0]  op_data,
  input  logic [11:0]    op_valid,
  output logic [11:0]    op_ready,

  input  logic [63:0]    cmd_data,
  input  logic           cmd_valid,
  output logic           cmd_ready,

  output logic [127:0]   res_data,
  output logic           res_valid,
  input  logic           res_ready,
  output logic [15:0]    res_block,
  output logic [1:0]     res_row,
  output logic [7:0]     res_job,
  output logic           res_last,

  output logic           busy,
  output logic           cmd_error,

  input  logic           scan_en,
  input  logic [9:0]     scan_in,
  output logic [9:0]     scan_out
);

  boucle_mme #(
    .NUM_TILES (12)
  ) u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_data   (op_data),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_block (res_block),
    .res_row   (res_row),
    .res_job   (res_job),
    .res_last  (res_last),
    .busy      (busy),
    .cmd_error (cmd_error),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
