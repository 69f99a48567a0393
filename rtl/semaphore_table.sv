// Semaphores of split blocks
//
// Each tile and parity owns one semaphore for the split block that the tile
// begins, with an expected segment count and a landing count. The splitter
// opens it and adds one expected segment for every later tile that continues
// the block. The landing that reaches the expected count puts the semaphore
// into the completion FIFO, which has room for every semaphore.

module semaphore_table #(
  parameter int NUM_TILES = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        split_parity,
  input  logic        begin_valid,
  input  logic [3:0]  begin_tile,
  input  logic        extend_valid,
  input  logic [3:0]  extend_owner,

  input  logic        land_valid,
  input  logic [3:0]  land_owner,
  input  logic        land_parity,

  output logic        complete,
  output logic        head_valid,
  output logic [3:0]  head_tile,
  output logic        head_parity,
  output logic [4:0]  head_expected,
  input  logic        head_pop
);

  localparam int ENTRIES = 2 * NUM_TILES;
  localparam int DEPTH = 32;

  logic [ENTRIES-1:0][4:0] expected;
  logic [ENTRIES-1:0][4:0] landed;

  logic [4:0] begin_entry;
  logic [4:0] extend_entry;
  logic [4:0] land_entry;
  logic [4:0] extended;
  logic [4:0] landings;

  assign begin_entry = {begin_tile, split_parity};
  assign extend_entry = {extend_owner, split_parity};
  assign land_entry = {land_owner, land_parity};
  assign extended = expected[extend_entry] + 5'd1;
  assign landings = landed[land_entry] + 5'd1;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (begin_valid && begin_entry == 5'(e)) begin
        expected[e] <= 5'd1;
      end else if (extend_valid && extend_entry == 5'(e)) begin
        expected[e] <= extended;
      end
    end

    always_ff @(posedge clk) begin
      if (begin_valid && begin_entry == 5'(e)) begin
        landed[e] <= 5'd0;
      end else if (land_valid && land_entry == 5'(e)) begin
        landed[e] <= landings;
      end
    end
  end

  assign complete = land_valid && landings == expected[land_entry];

  // Completion FIFO. The last active tile never begins a split block, so at
  // most 2 x 15 semaphores are queued and equal pointers always mean empty.
  logic [DEPTH-1:0][4:0] queue;
  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;

  always_ff @(posedge clk) begin
    if (complete) begin
      queue[write_pointer] <= land_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      if (complete) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  logic [4:0] head_entry;

  assign head_valid = write_pointer != read_pointer;
  assign head_entry = queue[read_pointer];
  assign head_tile = head_entry[4:1];
  assign head_parity = head_entry[0];
  assign head_expected = expected[head_entry];

endmodule
