// Result buffer: a FIFO behind the result port register

module result_buffer #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,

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

  logic [ENTRY_BITS-1:0] in_entry;

  assign in_entry = {in_data, in_block, in_row_index, in_parity, in_last};

  // Queue
  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS:0]            count;
  logic                             queue_empty;

  assign queue_empty = count == '0;

  // Port register moves
  logic load;
  logic pop;
  logic push;

  assign beat_sent = res_valid && res_ready;
  assign load = !res_valid || res_ready;
  assign pop = load && !queue_empty;
  assign push = in_valid && !(load && queue_empty);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Port register
  logic [ENTRY_BITS-1:0] next_entry;

  assign next_entry = queue_empty ? in_entry : queue[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= !queue_empty || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {res_data, res_block, res_row, res_parity, res_last} <= next_entry;
      res_job <= job_tags[8*next_entry[1] +: 8];
    end
  end

endmodule
