// Column collector
//
// The collector serves the tiles of one column round-robin, one whole partial
// of 16 words at a time, and buffers the partial before it asks for a
// destination: the converter for a whole block, the partial buffer port for a
// segment. The four rows then leave in four consecutive cycles. The next
// partial enters right behind the last word, but its first word stays in the
// word register until the grant, so every row is read out before its first
// new word is written.

module collector #(
  parameter int COLUMN = 0,
  parameter int TILES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic [TILES*64-1:0] acc_data,
  input  logic [TILES-1:0]    acc_valid,
  output logic [TILES-1:0]    acc_ready,

  input  logic                table_valid,
  input  logic [3:0]          table_tile,
  input  logic                table_parity,
  input  logic [15:0]         table_block,
  input  logic                table_continues,
  input  logic                table_begins,
  input  logic [3:0]          table_owner,
  input  logic [1:0]          split_done,

  output logic                convert_request,
  input  logic                convert_grant,
  output logic                write_request,
  input  logic                write_grant,

  output logic [4*57-1:0]     row_data,
  output logic [15:0]         partial_block,
  output logic                partial_parity,
  output logic [5:0]          partial_slot,
  output logic [3:0]          partial_owner,

  input  logic [2:0]          lookup_entry,
  output logic [15:0]         lookup_block
);

  localparam int ENTRIES = 2 * TILES;

  // Selected tile, whose word bits 63:60 are always zero
  logic [1:0]  select;
  logic        selected_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] selected_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    selected_valid = 1'b0;
    selected_data = acc_data[63:0];
    for (int k = 0; k < TILES; k++) begin
      if (select == 2'(k)) begin
        selected_valid = acc_valid[k];
        selected_data = acc_data[64*k +: 64];
      end
    end
  end

  // Intake
  logic       filling;
  logic       full;
  logic       blocked;
  logic [3:0] word_count;
  logic       accept;
  logic       take;
  logic       take_first;
  logic       take_middle;
  logic       take_last;
  logic       granted;

  assign accept = filling && !blocked;
  assign take = accept && selected_valid;
  assign take_first = take && word_count == 4'd0;
  assign take_middle = take && word_count == 4'd8;
  assign take_last = take && selected_data[57];
  assign granted = convert_grant || write_grant;

  for (genvar k = 0; k < TILES; k++) begin : g_ready
    assign acc_ready[k] = reset_n && accept && select == 2'(k);
  end

  // Round-robin pick over the rows with a word waiting: the lowest row above
  // the last one served, else the lowest. It is made in the cycle of a last
  // word, without the row that sends it, so the next partial enters at once.
  logic [TILES-1:0] waiting;
  logic [1:0]       pick;
  logic             pick_valid;

  always_comb begin
    waiting = acc_valid;
    if (filling) begin
      waiting[select] = 1'b0;
    end
  end

  always_comb begin
    pick = select;
    pick_valid = 1'b0;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (waiting[k]) begin
        pick = 2'(k);
        pick_valid = 1'b1;
      end
    end
    for (int k = TILES - 1; k >= 0; k--) begin
      if (waiting[k] && 2'(k) > select) begin
        pick = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filling <= 1'b0;
      select <= 2'(TILES - 1);
    end else if (!filling || take_last) begin
      filling <= pick_valid;
      select <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count <= 4'd0;
    end else if (take) begin
      word_count <= word_count + 4'd1;
    end
  end

  // A finished partial waits in the buffer until its grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= 1'b0;
    end else if (take_last) begin
      full <= 1'b1;
    end else if (granted) begin
      full <= 1'b0;
    end
  end

  // The next partial's first word waits in the word register while the
  // finished partial has no grant yet, because it would overwrite row 0.
  // Row 0 leaves in the cycle after the grant, at the same edge as that write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= (take_first || blocked) && full && !granted;
    end
  end

  // Word register
  logic        word_valid;
  logic        word_write;
  logic [3:0]  word_index;
  logic [56:0] word;
  logic [1:0]  source_row;
  logic        last_partial;
  logic        source_parity;
  logic        intake_clock;

  assign word_write = word_valid && !blocked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take || blocked;
    end
  end

  clock_gate u_intake_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    word_index <= word_count;
    word <= selected_data[56:0];
  end

  // Every word carries the partial's flags, and word 8 delivers them early
  // enough that the destination is known when the last word arrives
  always_ff @(posedge clk) begin
    if (take_middle) begin
      source_row <= select;
      last_partial <= selected_data[58];
      source_parity <= selected_data[59];
    end
  end

  // Partial buffer, 16 words row-major, a clock gate for each word
  logic [15:0][56:0] buffer;

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clock;
    logic [56:0] stored;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (word_write && word_index == 4'(w)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= word;
    end

    assign buffer[w] = stored;
  end

  // Per tile and parity state
  logic [ENTRIES-1:0][15:0] block_table;
  logic [ENTRIES-1:0]       first_table;
  logic [ENTRIES-1:0]       continues_table;
  logic [ENTRIES-1:0]       begins_table;
  logic [ENTRIES-1:0][3:0]  owner_table;

  logic        classify;
  logic [2:0]  entry;
  logic [15:0] entry_block;
  logic [15:0] next_block;

  assign classify = word_valid && word_index == 4'd8;
  assign entry = {source_row, source_parity};
  assign entry_block = block_table[entry];
  assign next_block = entry_block + 16'd1;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic written;

    assign written = table_valid && table_tile[1:0] == 2'(COLUMN)
                     && {table_tile[3:2], table_parity} == 3'(e);

    always_ff @(posedge clk) begin
      if (written) begin
        block_table[e] <= table_block;
        first_table[e] <= 1'b1;
        continues_table[e] <= table_continues;
        begins_table[e] <= table_begins;
        owner_table[e] <= table_owner;
      end else if (classify && entry == 3'(e)) begin
        block_table[e] <= next_block;
        first_table[e] <= 1'b0;
      end
    end
  end

  // After a tile's last partial its entry holds the block after it, which the
  // fixup reads back for the split block that the tile began
  assign lookup_block = block_table[lookup_entry];

  // Destination of the finished partial
  logic       segment;
  logic       beginning;
  logic [3:0] tile_number;

  assign beginning = last_partial && begins_table[entry];
  assign tile_number = {source_row, 2'(COLUMN)};

  always_ff @(posedge clk) begin
    if (classify) begin
      segment <= (first_table[entry] && continues_table[entry]) || beginning;
      partial_block <= entry_block;
      partial_parity <= source_parity;
      partial_slot <= {tile_number, source_parity, beginning};
      partial_owner <= beginning ? tile_number : owner_table[entry];
    end
  end

  // The last word is written in the cycle after its take, ahead of the read of
  // row 3. A segment waits until its job's split is finished, so the
  // semaphores are final.
  assign convert_request = full && !segment;
  assign write_request = full && segment && split_done[partial_parity];

  // Send, one row a cycle after the grant
  logic [1:0] send_row;

  always_ff @(posedge clk) begin
    if (granted) begin
      send_row <= 2'd0;
    end else begin
      send_row <= send_row + 2'd1;
    end
  end

  assign row_data = buffer[4*send_row +: 4];

endmodule
