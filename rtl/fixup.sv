// Fixup unit
//
// The fixup takes completed split blocks from the semaphore FIFO, once it
// holds the converter for the block. For each row it reads the block's
// segments from the partial buffer in tile order (the owner's beginning
// segment, then the continuing ones), adds them exactly in 56 bits with their
// NaN flags ORed, and passes each finished row to the converter.

module fixup (
  input  logic              clk,
  input  logic              reset_n,
  // Raw reset pin, read only by the latency check
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              complete,
  input  logic              head_valid,
  input  logic [3:0]        head_tile,
  input  logic              head_parity,
  input  logic [4:0]        head_expected,
  input  logic [15:0]       head_next_block,
  output logic              head_pop,

  output logic              convert_request,
  input  logic              convert_grant,
  output logic              row_valid,
  output logic [1:0]        row_index,
  output logic [4*57-1:0]   row_data,
  output logic [15:0]       row_block,
  output logic              row_parity,

  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic              read_taken,
  // The top 7 bits of each half word are padding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*128-1:0]  read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              res_valid,
  input  logic              res_ready,
  input  logic [1:0]        res_row,
  input  logic [15:0]       res_block,
  input  logic              res_parity
);

  // Block in progress
  logic        active;
  logic        issuing;
  logic [3:0]  owner;
  logic [4:0]  last_segment;
  logic [15:0] next_block;
  logic [3:0]  read_tile;
  logic [4:0]  segment;
  logic [1:0]  read_row;

  assign convert_request = head_valid && !active;
  assign head_pop = convert_request && convert_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (head_pop) begin
      active <= 1'b1;
    end else if (row_valid && row_index == 2'd3) begin
      active <= 1'b0;
    end
  end

  // The owner tile began the block with its last partial, and its per-tile
  // state has moved on to the block after it
  always_ff @(posedge clk) begin
    if (head_pop) begin
      owner <= head_tile;
      row_parity <= head_parity;
      last_segment <= head_expected - 5'd1;
      next_block <= head_next_block;
    end
  end

  assign row_block = next_block - 16'd1;

  // Read order: rows, and within a row the segments in tile order. The first
  // read of a block goes out in the cycle of the pop.
  logic [3:0] current_tile;
  logic [4:0] current_segment;
  logic [1:0] current_row;
  logic [4:0] current_last;
  logic       current_parity;
  logic       row_done;

  assign current_tile = issuing ? read_tile : head_tile;
  assign current_segment = issuing ? segment : 5'd0;
  assign current_row = issuing ? read_row : 2'd0;
  assign current_last = issuing ? last_segment : head_expected - 5'd1;
  assign current_parity = issuing ? row_parity : head_parity;
  assign row_done = current_segment == current_last;

  assign read_request = issuing || head_pop;
  assign read_address = {current_tile, current_parity, current_segment == 5'd0, current_row};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
    end else if (head_pop) begin
      issuing <= 1'b1;
    end else if (read_taken && row_done && current_row == 2'd3) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken && row_done) begin
      read_tile <= owner;
      segment <= 5'd0;
      read_row <= current_row + 2'd1;
    end else if (read_taken) begin
      read_tile <= current_tile + 4'd1;
      segment <= current_segment + 5'd1;
      read_row <= current_row;
    end else if (head_pop) begin
      read_tile <= head_tile;
      segment <= 5'd0;
      read_row <= 2'd0;
    end
  end

  // Read pipeline: request register, macro, read register
  logic       port_valid;
  logic       port_first;
  logic       port_last;
  logic [1:0] port_row;
  logic       macro_valid;
  logic       macro_first;
  logic       macro_last;
  logic [1:0] macro_row;
  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [1:0] sum_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      macro_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      port_valid <= read_taken;
      macro_valid <= port_valid;
      sum_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= current_segment == 5'd0;
    port_last <= row_done;
    port_row <= current_row;
    macro_first <= port_first;
    macro_last <= port_last;
    macro_row <= port_row;
    sum_first <= macro_first;
    sum_last <= macro_last;
    sum_row <= macro_row;
  end

  // Read data is used only in the cycle after a read, as the macro requires
  logic [3:0][56:0] segment_row;
  logic             segment_clock;

  clock_gate u_segment_gate (
    .clk     (clk),
    .enable  (macro_valid),
    .scan_en (scan_en),
    .gclk    (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment_row[0] <= read_data[56:0];
    segment_row[1] <= read_data[120:64];
    segment_row[2] <= read_data[184:128];
    segment_row[3] <= read_data[248:192];
  end

  // Exact row sums
  logic [3:0][55:0] total;
  logic [3:0]       total_nan;
  logic             total_clock;

  clock_gate u_total_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (total_clock)
  );

  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge total_clock) begin
      if (sum_first) begin
        total[c] <= segment_row[c][55:0];
        total_nan[c] <= segment_row[c][56];
      end else begin
        total[c] <= total[c] + segment_row[c][55:0];
        total_nan[c] <= total_nan[c] || segment_row[c][56];
      end
    end

    assign row_data[57*c +: 57] = {total_nan[c], total[c]};
  end

  // A finished row leaves from the sum register in the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= sum_row;
  end

  // Latency check. A window opens in the cycle that the last row of a block's
  // last segment goes to the partial buffer port, if the fixup is idle and its
  // FIFO empty, and closes when the block's row 3 beat is taken at the result
  // port, at most 20 cycles later. It is dropped on any wait that another party
  // causes: no converter grant in the next cycle, a read losing the port to a
  // collector write, or a result beat held by res_ready. Blocks of more than
  // two segments are not checked.
  localparam logic [4:0] LATENCY_LIMIT = 5'd20;

  logic        check_armed;
  logic [4:0]  check_age;
  logic [15:0] check_block;
  logic        check_parity;
  logic        check_start;
  logic        check_finish;
  logic        check_dropped;

  assign check_finish = check_armed && res_valid && res_ready && res_row == 2'd3
                        && res_block == check_block && res_parity == check_parity;
  assign check_start = complete && !head_valid && !active && (!check_armed || check_finish);
  assign check_dropped = (check_age == 5'd1 && (!head_pop || head_expected != 5'd2))
                         || (read_request && !read_taken) || (res_valid && !res_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_armed <= 1'b0;
    end else if (check_start) begin
      check_armed <= 1'b1;
    end else if (check_finish || check_dropped) begin
      check_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_start) begin
      check_age <= 5'd1;
    end else if (check_age != 5'd31) begin
      check_age <= check_age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && check_age == 5'd1) begin
      check_block <= head_next_block - 16'd1;
      check_parity <= head_parity;
    end
  end

  // The local reset lags the pin by a cycle, so from an unknown start state the
  // check's registers are not cleared at the first edge. The pin masks that edge.
  always_ff @(posedge clk) begin
    if (rst_n && reset_n && check_armed) begin
      fixup_latency: assert (check_age <= LATENCY_LIMIT);
    end
  end

endmodule
