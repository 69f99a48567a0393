// Iteration sequencer
//
// The sequencer holds the running job and one queued job, counts beats and
// k-groups, and tags every admitted beat with its row and its first and last
// flags. A job starts with four preamble beats that only load weights, and a
// queued job starts on the beat after the running job's last one. The beats of a
// partial's last k-group are admitted only while their drain buffer row is free,
// and the skid register holds the one beat that may arrive meanwhile.
//
// A job ends when its last beat is taken at the port. If that beat waits in the
// skid register for its drain row, the register keeps the beat's own tags, so
// the queued job starts, and a new job pulse is taken, while the beat waits.

module tile_sequencer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            op_valid,
  output logic            op_ready,
  input  logic            job_valid,
  input  logic [12:0]     job_offset,
  input  logic [29:0]     job_count,
  input  logic [13:0]     job_groups,
  input  logic            job_parity,
  input  logic [3:0]      row_reserved,
  output logic            skid_load,
  output logic            skid_select,
  output logic            activation_load,
  output logic [1:0][3:0] weight_load,
  output logic            read_select,
  output logic            reserve,
  output logic [1:0]      reserve_row,
  output logic            stage4_valid,
  output logic [1:0]      stage4_row,
  output logic [3:0]      stage4_read,
  output logic            stage4_last,
  output logic            stage4_last_partial,
  output logic            stage4_parity
);

  // Running job
  logic        active;
  logic        preamble;
  logic [1:0]  beat;
  logic [13:0] block_left;
  logic [29:0] job_left;
  logic        block_last;
  logic        job_last;
  logic [13:0] groups;
  logic        parity;
  logic        first_group;

  // Queued job
  logic        queued;
  logic [12:0] queued_offset;
  logic [29:0] queued_count;
  logic [13:0] queued_groups;
  logic        queued_parity;

  // Staging state
  logic skid_full;
  logic write_select;

  // A running job's last beat held in the skid register, with its tags
  logic skid_end;
  logic skid_first;
  logic skid_parity;

  // Admission
  // Everything below is prepared from registers, so the late operand handshake
  // only chooses between a beat taken and no beat.
  logic group_last;
  logic needs_row;
  logic beat_allowed;
  logic at_group_end;
  logic at_job_end;
  logic offered;
  logic advance;
  logic job_end;

  // While skid_end is set, the held beat is the last one of a job that has
  // already ended, and the job registers may hold the next job.
  assign group_last = block_last || job_last;
  assign needs_row = skid_end || (!preamble && group_last);
  assign beat_allowed = (active || skid_end) && !(needs_row && row_reserved[beat]);
  assign at_group_end = beat == 2'd3;
  assign at_job_end = at_group_end && !preamble && job_last && !skid_end;

  assign op_ready = reset_n && active && !skid_full;
  assign offered = op_valid && op_ready;
  assign advance = (skid_full || offered) && beat_allowed;
  assign job_end = offered && at_job_end;

  // Staging controls
  assign skid_load = offered && !beat_allowed;
  assign skid_select = skid_full;
  assign activation_load = advance && (skid_end || !preamble);
  assign reserve = advance && needs_row;
  assign reserve_row = beat;

  for (genvar b = 0; b < 2; b++) begin : g_weight_buffer
    for (genvar q = 0; q < 4; q++) begin : g_weight_quarter
      assign weight_load[b][q] = advance && !skid_end && (preamble || !job_last) && write_select == b && beat == q;
    end
  end

  // Job intake
  // Every job passes through the queue register, so the job bus feeds only that
  // register. The queued job starts when the tile is idle or when the running
  // job's last beat is taken.
  logic take_job;

  assign take_job = job_valid && !(active && queued);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      queued <= 1'b0;
    end else begin
      active <= (active && !job_end) || queued;
      queued <= take_job || (queued && active && !job_end);
    end
  end

  always_ff @(posedge clk) begin
    if (take_job) begin
      queued_offset <= job_offset;
      queued_count <= job_count;
      queued_groups <= job_groups;
      queued_parity <= job_parity;
    end
  end

  // Counters
  // The last-group flags are registered beside their counters to keep the
  // comparisons off the admission path.
  logic [13:0] start_block_left;
  logic        start;

  assign start_block_left = queued_groups - 14'(queued_offset);
  assign start = queued && (job_end || !active);

  always_ff @(posedge clk) begin
    if (start) begin
      preamble <= 1'b1;
      block_left <= start_block_left;
      block_last <= start_block_left == 14'd1;
      job_left <= queued_count;
      job_last <= queued_count == 30'd1;
      groups <= queued_groups;
      parity <= queued_parity;
      first_group <= 1'b1;
    end else if (advance && !skid_end && at_group_end && preamble) begin
      preamble <= 1'b0;
    end else if (advance && !skid_end && at_group_end) begin
      job_left <= job_left - 30'd1;
      job_last <= job_left == 30'd2;
      block_left <= block_last ? groups : block_left - 14'd1;
      block_last <= block_last ? groups == 14'd1 : block_left == 14'd2;
      first_group <= block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= 2'd0;
      skid_full <= 1'b0;
      skid_end <= 1'b0;
      write_select <= 1'b0;
    end else begin
      if (advance) begin
        beat <= beat + 2'd1;
      end
      skid_full <= skid_full ? !advance : skid_load;
      skid_end <= skid_end ? !advance : skid_load && at_job_end;
      if (advance && at_group_end) begin
        write_select <= !write_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_first <= first_group;
      skid_parity <= parity;
    end
  end

  // Beat tags through stages 0 to 4
  logic [4:0]      stage_valid;
  logic [4:0][1:0] stage_row;
  logic [3:0]      stage_first;
  logic [4:0]      stage_last;
  logic [4:0]      stage_last_partial;
  logic [4:0]      stage_parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], activation_load};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_row[0] <= beat;
      stage_first[0] <= skid_end ? skid_first : first_group;
      stage_last[0] <= skid_end || group_last;
      stage_last_partial[0] <= skid_end || job_last;
      stage_parity[0] <= skid_end ? skid_parity : parity;
      read_select <= !write_select;
    end
    stage_row[4:1] <= stage_row[3:0];
    stage_first[3:1] <= stage_first[2:0];
    stage_last[4:1] <= stage_last[3:0];
    stage_last_partial[4:1] <= stage_last_partial[3:0];
    stage_parity[4:1] <= stage_parity[3:0];
  end

  assign stage4_valid = stage_valid[4];
  assign stage4_row = stage_row[4];
  assign stage4_last = stage_last[4];
  assign stage4_last_partial = stage_last_partial[4];
  assign stage4_parity = stage_parity[4];

  // Accumulator read select
  // Stage 5 reads the bank of its row, or none on a first k-group. The select
  // is registered one-hot so the accumulate loop starts from a flop.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      stage4_read[r] <= stage_row[3] == 2'(r) && !stage_first[3];
    end
  end

endmodule
