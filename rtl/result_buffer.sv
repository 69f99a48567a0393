// Result buffer: a FIFO in front of the result port register

module result_buffer #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_row_index,
  input  logic [15:0]  in_block,
  input  logic         in_parity,
  input  logic         in_last,
  input  logic [15:0]  job_tags,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [15:0]  res_block,
  output logic [1:0]   res_row,
  output logic [7:0]   res_job,
  output logic         res_last,
  output logic         res_parity,
  output logic         beat_sent
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 128 + 16 + 2 + 1 + 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  // Each pointer has a lap bit that flips at every wrap, so equal pointers mean empty
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  write_lap;
  logic                  read_lap;
  logic                  queue_empty;
  logic                  load;
  logic                  pop;

  assign queue_empty = write_index == read_index && write_lap == read_lap;
  assign beat_sent = res_valid && res_ready;
  assign load = !res_valid || res_ready;
  assign pop = load && !queue_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (in_valid) begin
      if (write_index == LAST_INDEX) begin
        write_index <= '0;
        write_lap <= !write_lap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
      read_lap <= 1'b0;
    end else if (pop) begin
      if (read_index == LAST_INDEX) begin
        read_index <= '0;
        read_lap <= !read_lap;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Queue, a clock gate for each entry
  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (in_valid && write_index == INDEX_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {in_data, in_block, in_row_index, in_parity, in_last};
    end

    assign queue[i] = stored;
  end

  // Port register
  logic [ENTRY_BITS-1:0] head;
  logic                  port_clock;

  always_comb begin
    head = queue[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        head = queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= !queue_empty;
    end
  end

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    {res_data, res_block, res_row, res_parity, res_last} <= head;
    res_job <= job_tags[8*head[1] +: 8];
  end

endmodule
