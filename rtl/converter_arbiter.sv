// Converter arbiter
//
// The converter serves one source for a whole block: round-robin over the
// collectors 0 to 3 and then the fixup unit. A block is granted only when the
// result buffer has room for its four beats, counted from the grant until each
// beat leaves the port, so the converter pipeline never has to stop. The grant
// also counts the job's blocks and marks the B-th as the job's last.

module converter_arbiter #(
  parameter int CAPACITY = 11
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [3:0]        collector_request,
  output logic [3:0]        collector_grant,
  input  logic [4*228-1:0]  collector_row,
  input  logic [4*16-1:0]   collector_block,
  input  logic [3:0]        collector_parity,

  input  logic              fixup_request,
  input  logic              fixup_request_parity,
  output logic              fixup_grant,
  input  logic              fixup_row_valid,
  input  logic [1:0]        fixup_row_index,
  input  logic [227:0]      fixup_row,
  input  logic [15:0]       fixup_block,
  input  logic              fixup_parity,

  input  logic              job_start,
  input  logic              job_parity,
  input  logic [15:0]       job_blocks,

  input  logic              beat_sent,

  output logic              convert_valid,
  output logic [227:0]      convert_row,
  output logic [1:0]        convert_row_index,
  output logic [15:0]       convert_block,
  output logic              convert_parity,
  output logic              convert_last
);

  localparam logic [2:0] FIXUP = 3'd4;
  localparam logic [3:0] GRANT_ROOM = 4'(CAPACITY - 4);

  // Owner of the converter
  logic       owned;
  logic [2:0] owner;
  logic [1:0] owner_row;
  logic       owner_final;
  logic       free;

  assign free = !owned || (owner != FIXUP && owner_row == 2'd3)
                || (owner == FIXUP && fixup_row_valid && fixup_row_index == 2'd3);

  // Result buffer room
  logic [3:0] reserved;
  logic       room;

  assign room = reserved <= GRANT_ROOM;

  // Round-robin pick over five sources: the lowest above the last owner, else the lowest
  logic [4:0] request;
  logic [2:0] pick;
  logic       pick_valid;
  logic       grant;

  assign request = {fixup_request, collector_request};

  always_comb begin
    pick = owner;
    pick_valid = 1'b0;
    for (int k = 4; k >= 0; k--) begin
      if (request[k]) begin
        pick = 3'(k);
        pick_valid = 1'b1;
      end
    end
    for (int k = 4; k >= 0; k--) begin
      if (request[k] && 3'(k) > owner) begin
        pick = 3'(k);
      end
    end
  end

  assign grant = pick_valid && free && room;

  always_comb begin
    collector_grant = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      collector_grant[k] = grant && pick == 3'(k);
    end
  end

  assign fixup_grant = grant && pick == FIXUP;

  // Blocks left in each job
  logic [1:0][15:0] remaining;
  logic             pick_parity;

  always_comb begin
    pick_parity = fixup_request_parity;
    for (int k = 0; k < 4; k++) begin
      if (pick == 3'(k)) begin
        pick_parity = collector_parity[k];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (job_start && job_parity == 1'(p)) begin
        remaining[p] <= job_blocks;
      end else if (grant && pick_parity == 1'(p)) begin
        remaining[p] <= remaining[p] - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owned <= 1'b0;
      owner <= FIXUP;
    end else if (grant) begin
      owned <= 1'b1;
      owner <= pick;
    end else if (free) begin
      owned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      owner_row <= 2'd0;
      owner_final <= remaining[pick_parity] == 16'd1;
    end else begin
      owner_row <= owner_row + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + (grant ? 4'd4 : 4'd0) - 4'(beat_sent);
    end
  end

  // Converter input register
  logic        source_valid;
  logic [1:0]  source_row_index;
  logic [227:0] source_row;
  logic [15:0] source_block;
  logic        source_parity;

  always_comb begin
    source_valid = owned && fixup_row_valid;
    source_row_index = fixup_row_index;
    source_row = fixup_row;
    source_block = fixup_block;
    source_parity = fixup_parity;
    for (int k = 0; k < 4; k++) begin
      if (owner == 3'(k)) begin
        source_valid = owned;
        source_row_index = owner_row;
        source_row = collector_row[228*k +: 228];
        source_block = collector_block[16*k +: 16];
        source_parity = collector_parity[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= source_valid;
    end
  end

  logic input_clock;

  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (source_valid),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    convert_row <= source_row;
    convert_row_index <= source_row_index;
    convert_block <= source_block;
    convert_parity <= source_parity;
    convert_last <= owner_final && source_row_index == 2'd3;
  end

endmodule
