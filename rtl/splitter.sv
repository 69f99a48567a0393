// Job splitter
//
// An admitted job is split in three sequential steps: a shift-and-add product
// I = B x G, a radix-2 division of I by the active tile count A (q, m), and a
// division of q by G (whole blocks and remaining k-groups a tile). It then
// handles one tile a cycle, keeping the running block and offset, and sends
// each tile with iterations its job, its per-tile state and its semaphore work.

module splitter #(
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 start,
  input  logic                 start_parity,
  input  logic [15:0]          start_blocks,
  input  logic [13:0]          start_groups,
  input  logic [4:0]           start_tiles,
  output logic                 idle,
  output logic [1:0]           split_done,

  output logic [NUM_TILES-1:0] job_valid,
  output logic [12:0]          job_offset,
  output logic [29:0]          job_count,
  output logic [13:0]          job_groups,
  output logic                 job_parity,

  output logic                 table_valid,
  output logic [3:0]           table_tile,
  output logic [15:0]          table_block,
  output logic                 table_continues,
  output logic                 table_begins,
  output logic [3:0]           table_owner,

  output logic                 begin_valid,
  output logic                 extend_valid
);

  localparam int PRODUCT_BITS = 29;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    DIVIDE_TILES,
    DIVIDE_GROUPS,
    DISPATCH,
    FINISH
  } state_t;

  state_t state;
  logic [4:0] step;

  logic [13:0] groups;
  logic [4:0]  tiles;
  logic        parity;

  assign idle = state == IDLE;

  // Multiplier, then dividend turning into quotient
  logic [PRODUCT_BITS-1:0] product;
  logic [PRODUCT_BITS-1:0] multiplicand;
  logic [PRODUCT_BITS-1:0] quotient;
  logic [13:0]             remainder;
  logic [13:0]             divisor;
  logic [13:0]             multiplier;
  logic [PRODUCT_BITS-1:0] product_next;

  assign product_next = multiplier[0] ? product + multiplicand : product;

  // Division step
  logic [14:0] partial;
  logic [13:0] difference;
  logic        fits;

  assign partial = {remainder, quotient[PRODUCT_BITS-1]};
  assign difference = partial[13:0] - divisor;
  assign fits = partial >= {1'b0, divisor};

  // Split results
  logic [PRODUCT_BITS-1:0] share;
  logic                    share_nonzero;
  logic [4:0]              extra_tiles;
  logic [15:0]             share_blocks;
  logic [13:0]             share_groups;
  logic [13:0]             wrap_limit;

  // Dispatch position
  logic [3:0]  tile;
  logic [15:0] block;
  logic [13:0] offset;
  logic [3:0]  owner;
  logic        longer;

  logic        has_work;
  logic        wraps;
  logic [13:0] next_offset;
  logic [15:0] block_sum;
  logic [15:0] next_block;
  logic        continues;
  logic        begins;
  logic        last_tile;

  // A share crosses a block end when the offset reaches G less its k-groups
  assign has_work = longer || share_nonzero;
  assign wraps = {1'b0, offset} + {14'd0, longer} >= {1'b0, wrap_limit};
  assign next_offset = wraps ? offset + {13'd0, longer} - wrap_limit : offset + share_groups + {13'd0, longer};
  assign block_sum = block + share_blocks;
  assign next_block = wraps ? block_sum + 16'd1 : block_sum;
  assign continues = offset != 14'd0;
  assign begins = next_offset != 14'd0 && (share_blocks != 16'd0 || wraps || offset == 14'd0);
  assign last_tile = {1'b0, tile} == tiles - 5'd1;

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (step == 5'd13) begin
            state <= DIVIDE_TILES;
          end
        end
        DIVIDE_TILES: begin
          if (step == 5'(PRODUCT_BITS - 1)) begin
            state <= DIVIDE_GROUPS;
          end
        end
        DIVIDE_GROUPS: begin
          if (step == 5'(PRODUCT_BITS - 1)) begin
            state <= DISPATCH;
          end
        end
        DISPATCH: begin
          if (last_tile) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || step == 5'(PRODUCT_BITS - 1) || (state == MULTIPLY && step == 5'd13)) begin
      step <= 5'd0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // Job fields
  always_ff @(posedge clk) begin
    if (start && idle) begin
      groups <= start_groups;
      tiles <= start_tiles;
      parity <= start_parity;
    end
  end

  // Product, one multiplier bit a cycle
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      product <= '0;
      multiplicand <= {13'd0, start_blocks};
      multiplier <= start_groups;
    end else if (state == MULTIPLY) begin
      product <= product_next;
      multiplicand <= {multiplicand[PRODUCT_BITS-2:0], 1'b0};
      multiplier <= {1'b0, multiplier[13:1]};
    end
  end

  // Divisions, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      quotient <= product_next;
      remainder <= '0;
      divisor <= {9'd0, tiles};
    end else if (state == DIVIDE_TILES && step == 5'(PRODUCT_BITS - 1)) begin
      quotient <= {quotient[PRODUCT_BITS-2:0], fits};
      remainder <= '0;
      divisor <= groups;
    end else if (state == DIVIDE_TILES || state == DIVIDE_GROUPS) begin
      quotient <= {quotient[PRODUCT_BITS-2:0], fits};
      remainder <= fits ? difference[13:0] : partial[13:0];
    end
  end

  // Results of each division's last step
  always_ff @(posedge clk) begin
    if (state == DIVIDE_TILES && step == 5'(PRODUCT_BITS - 1)) begin
      share <= {quotient[PRODUCT_BITS-2:0], fits};
      share_nonzero <= {quotient[PRODUCT_BITS-2:0], fits} != '0;
      extra_tiles <= fits ? difference[4:0] : partial[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE_GROUPS && step == 5'(PRODUCT_BITS - 1)) begin
      share_blocks <= {quotient[14:0], fits};
      share_groups <= fits ? difference[13:0] : partial[13:0];
      wrap_limit <= groups - (fits ? difference[13:0] : partial[13:0]);
    end
  end

  // Running position over the tiles
  always_ff @(posedge clk) begin
    if (state != DISPATCH) begin
      tile <= 4'd0;
      block <= 16'd0;
      offset <= 14'd0;
      owner <= 4'd0;
      longer <= extra_tiles != 5'd0;
    end else begin
      tile <= tile + 4'd1;
      longer <= {1'b0, tile} + 5'd1 < extra_tiles;
      block <= next_block;
      offset <= next_offset;
      if (begins) begin
        owner <= tile;
      end
    end
  end

  // Job bus and table writes, registered
  logic dispatch;

  assign dispatch = state == DISPATCH && has_work;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid <= '0;
      table_valid <= 1'b0;
      begin_valid <= 1'b0;
      extend_valid <= 1'b0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        job_valid[t] <= dispatch && tile == 4'(t);
      end
      table_valid <= dispatch;
      begin_valid <= dispatch && begins;
      extend_valid <= dispatch && continues;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DISPATCH) begin
      job_offset <= offset[12:0];
      job_count <= {1'b0, share} + {29'd0, longer};
      job_groups <= groups;
      job_parity <= parity;
      table_tile <= tile;
      table_block <= block;
      table_continues <= continues;
      table_begins <= begins;
      table_owner <= owner;
    end
  end

  // Split state by parity
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_done <= 2'b00;
    end else if (start && idle) begin
      split_done[start_parity] <= 1'b0;
    end else if (state == FINISH) begin
      split_done[parity] <= 1'b1;
    end
  end

endmodule
