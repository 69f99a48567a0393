// Result buffer: a FIFO in front of the result port register

module result_buffer #(
  parameter int DEPTH = 8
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

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 128 + 16 + 2 + 1 + 1;

  // Pointers carry a wrap bit, so equal pointers mean empty
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  queue_empty;
  logic                  load;
  logic                  pop;

  assign queue_empty = write_pointer == read_pointer;
  assign beat_sent = res_valid && res_ready;
  assign load = !res_valid || res_ready;
  assign pop = load && !queue_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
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
      .enable  (in_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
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

  assign head = queue[read_pointer[POINTER_BITS-1:0]];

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
