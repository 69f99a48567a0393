// Command decoder
//
// One packet register takes the command stream. NOP and illegal packets leave
// it at the next edge, CONFIG waits until no job is in flight, and JOB waits
// until the previous job of the same parity has sent its last beat and the
// splitter is free. Admission gives jobs parity 0, 1, 0, 1 and starts the split.

module command_decoder #(
  parameter int NUM_TILES = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  // Reserved packet bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic        cmd_error,
  output logic        busy,

  input  logic        splitter_idle,
  output logic        job_start,
  output logic        job_parity,
  output logic [15:0] job_blocks,
  output logic [13:0] job_groups,
  output logic [4:0]  job_tiles,
  output logic [15:0] job_tags,

  input  logic        job_done,
  input  logic        job_done_parity
);

  localparam logic [3:0] OPCODE_NOP = 4'd0;
  localparam logic [3:0] OPCODE_CONFIG = 4'd1;
  localparam logic [3:0] OPCODE_JOB = 4'd2;
  localparam logic [13:0] MAX_GROUPS = 14'd8192;
  localparam logic [4:0] MAX_TILES = 5'(NUM_TILES);

  // Packet register, reserved bits dropped
  logic        packet_valid;
  logic [3:0]  opcode;
  logic [7:0]  packet_tag;
  logic [29:0] packet_fields;

  assign cmd_ready = reset_n && !packet_valid;

  // Packet fields
  logic [4:0]  config_tiles;
  logic [15:0] packet_blocks;
  logic [13:0] packet_groups;

  assign config_tiles = packet_fields[4:0];
  assign packet_blocks = packet_fields[15:0];
  assign packet_groups = packet_fields[29:16];

  logic is_nop;
  logic is_config;
  logic is_job;

  assign is_nop = opcode == OPCODE_NOP;
  assign is_config = opcode == OPCODE_CONFIG && config_tiles != 5'd0 && config_tiles <= MAX_TILES;
  assign is_job = opcode == OPCODE_JOB && packet_blocks != 16'd0 && packet_groups != 14'd0
                  && packet_groups <= MAX_GROUPS;

  // Jobs in flight by parity
  logic [1:0] job_active;
  logic       next_parity;

  logic config_apply;
  logic illegal;

  assign config_apply = packet_valid && is_config && job_active == 2'b00;
  assign job_start = packet_valid && is_job && splitter_idle && !job_active[next_parity];
  assign illegal = packet_valid && !is_nop && !is_config && !is_job;

  logic packet_leave;

  assign packet_leave = packet_valid && (is_nop || illegal || config_apply || job_start);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_valid <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      packet_valid <= 1'b1;
    end else if (packet_leave) begin
      packet_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      opcode <= cmd_data[63:60];
      packet_tag <= cmd_data[39:32];
      packet_fields <= cmd_data[29:0];
    end
  end

  // Error flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_error <= 1'b0;
    end else if (illegal) begin
      cmd_error <= 1'b1;
    end
  end

  // Active tile count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_tiles <= MAX_TILES;
    end else if (config_apply) begin
      job_tiles <= config_tiles;
    end
  end

  // Admission
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_parity <= 1'b0;
    end else if (job_start) begin
      next_parity <= !next_parity;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        job_active[p] <= 1'b0;
      end else if (job_start && next_parity == 1'(p)) begin
        job_active[p] <= 1'b1;
      end else if (job_done && job_done_parity == 1'(p)) begin
        job_active[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (job_start && next_parity == 1'(p)) begin
        job_tags[8*p +: 8] <= packet_tag;
      end
    end
  end

  assign job_parity = next_parity;
  assign job_blocks = packet_blocks;
  assign job_groups = packet_groups;

  assign busy = packet_valid || job_active != 2'b00;

endmodule
