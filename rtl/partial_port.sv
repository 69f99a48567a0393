// Partial buffer port
//
// Both SRAMs share one address, so the partial buffer has a single port of
// four accumulators. A collector holds it for a whole segment (four rows in
// four consecutive cycles, round-robin over the columns), and the fixup reads
// in the cycles that no collector writes. The request goes through a register
// in front of the macros, and read data is valid in the second cycle after the
// read is taken.

module partial_port (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [3:0]         write_request,
  output logic [3:0]         write_grant,
  input  logic [4*228-1:0]   row_data,
  input  logic [4*6-1:0]     slot,
  input  logic [4*4-1:0]     owner,
  input  logic [3:0]         parity,

  output logic               land_valid,
  output logic [3:0]         land_owner,
  output logic               land_parity,

  input  logic               read_request,
  input  logic [7:0]         read_address,
  output logic               read_taken,

  output logic               ram_enable,
  output logic               ram_write,
  output logic [7:0]         ram_address,
  output logic [4*57-1:0]    ram_data
);

  // Writer
  logic       writing;
  logic [1:0] writer;
  logic [1:0] write_row;
  logic       write_free;

  assign write_free = !writing || write_row == 2'd3;

  // Round-robin over the columns: the lowest above the last writer, else the lowest
  logic [1:0] pick;
  logic       pick_valid;

  always_comb begin
    pick = writer;
    pick_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (write_request[k]) begin
        pick = 2'(k);
        pick_valid = 1'b1;
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (write_request[k] && 2'(k) > writer) begin
        pick = 2'(k);
      end
    end
  end

  always_comb begin
    write_grant = 4'b0000;
    write_grant[pick] = pick_valid && write_free;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
      writer <= 2'd3;
    end else if (pick_valid && write_free) begin
      writing <= 1'b1;
      writer <= pick;
    end else if (write_free) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && write_free) begin
      write_row <= 2'd0;
    end else begin
      write_row <= write_row + 2'd1;
    end
  end

  // Landing of a segment with its last row
  assign land_valid = writing && write_row == 2'd3;
  assign land_owner = owner[4*writer +: 4];
  assign land_parity = parity[writer];

  // Fixup reads fill the free cycles
  assign read_taken = read_request && !writing;

  // Macro request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= writing || read_request;
      ram_write <= writing;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      ram_address <= {slot[6*writer +: 6], write_row};
    end else begin
      ram_address <= read_address;
    end
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (writing),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ram_data <= row_data[228*writer +: 228];
  end

endmodule
