// Top-level self-checking testbench of the engine
module boucle_mme_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import boucle_mme_tb_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 4000;
  localparam longint RUN_LIMIT_CYCLES = 60000;
  localparam int RESET_CYCLES = 8;
  localparam real RATE_TOLERANCE = 1.0;
  localparam int FIXUP_LIMIT = 20;
  localparam int SPLIT_LIMIT = 100;
  localparam int JOB_TO_BEAT = 3;
  localparam int SWEEP_FIRST = 90;
  localparam int SWEEP_LAST = 10;
  localparam int CONTENTION_ROUNDS = 8;
  localparam int OTHER_PARTIALS_LIMIT = 3;
  localparam int STEADY_STALL_LIMIT = 51;
  localparam int FIRST_STALL_LIMIT = 55;

  // Clock

  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.893;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // Engine

  logic rst_n;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;
  logic [TILE_COUNT*128-1:0] op_data;
  logic [TILE_COUNT-1:0] op_valid;
  wire [TILE_COUNT-1:0] op_ready;
  logic [63:0] cmd_data;
  logic cmd_valid;
  wire cmd_ready;
  wire [127:0] res_data;
  wire res_valid;
  logic res_ready;
  wire [15:0] res_block;
  wire [1:0] res_row;
  wire [7:0] res_job;
  wire res_last;
  wire busy;
  wire cmd_error;

  boucle_mme dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_block(res_block),
    .res_row(res_row),
    .res_job(res_job),
    .res_last(res_last),
    .busy(busy),
    .cmd_error(cmd_error)
  );

  // Bench state

  longint cycle;
  int error_count;
  longint last_progress;

  int reset_request;
  int reset_left;
  int reset_count;
  int low_edges;
  int high_edges;
  bit first_after_reset;

  command_item command_queue[$];
  command_item command_head;
  bit command_offered;
  longint command_taken_cycle;
  longint quick_leave_cycle;

  tile_stream streams[TILE_COUNT];
  job_record jobs[$];
  job_record gate_jobs[$];
  job_record held_job;
  int active_tiles;
  int job_index;
  bit [7:0] next_tag;
  bit error_expected;
  longint error_cycle;
  longint admission_to_beat;

  bit result_in_block;
  job_record result_job;
  int result_block;
  int result_row;
  bit result_stalled;
  logic [127:0] stalled_data;
  logic [27:0] stalled_fields;

  int operand_gap_percent;
  int result_ready_percent;
  int command_gap_percent;

  // Collector order and tile stalls of the contention job
  job_record contention_job;
  bit contention_ready;
  int served_row[4];
  int partials_left[TILE_COUNT];
  int next_block[TILE_COUNT];
  int passed_over[TILE_COUNT];
  int stall_cycles[TILE_COUNT];
  longint ready_cycle[TILE_COUNT];
  int start_delay[TILE_COUNT];
  int stalls_seen[TILE_COUNT];
  int partials_checked;
  int full_waits;
  int longest_first_stall;
  int longest_steady_stall;

  // Reports

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void stop_run(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL %0d errors", error_count + 1);
    $finish;
  endfunction

  // Bench model of the engine's state

  function automatic bit job_in_flight(longint at_cycle);
    foreach (jobs[i])
      if (jobs[i].accepted && jobs[i].accept_cycle < at_cycle && !jobs[i].done_before(at_cycle))
        return 1;
    return 0;
  endfunction

  function automatic bit work_outstanding();
    if (command_queue.size() > 0 || command_offered)
      return 1;
    foreach (jobs[i])
      if (!jobs[i].complete)
        return 1;
    for (int t = 0; t < TILE_COUNT; t++)
      if (streams[t].owed > 0)
        return 1;
    return 0;
  endfunction

  function automatic void clear_state();
    jobs.delete();
    gate_jobs.delete();
    command_queue.delete();
    command_head = null;
    held_job = null;
    command_offered = 0;
    command_taken_cycle = -10;
    quick_leave_cycle = -10;
    for (int t = 0; t < TILE_COUNT; t++)
      streams[t].clear();
    active_tiles = TILE_COUNT;
    job_index = 0;
    error_expected = 0;
    result_in_block = 0;
    result_stalled = 0;
    contention_job = null;
    contention_ready = 0;
    // A collector starts from row 3 after reset, so that row 0 is served first
    for (int c = 0; c < 4; c++)
      served_row[c] = 3;
    reset_count++;
  endfunction

  // Bench decode of a packet as it is offered, which fixes its place in the job order
  function automatic void offer_command(command_item item);
    bit [3:0] opcode;
    int blocks;
    int groups;
    int tiles;
    job_record job;
    opcode = item.data[63:60];
    if (opcode == 4'd1) begin
      tiles = int'(item.data[4:0]);
      if (tiles >= 1 && tiles <= TILE_COUNT)
        active_tiles = tiles;
    end else if (opcode == 4'd2) begin
      blocks = int'(item.data[15:0]);
      groups = int'(item.data[29:16]);
      if (blocks >= 1 && groups >= 1 && groups <= MAX_GROUPS) begin
        job = item.job;
        if (job == null || job.blocks != blocks || job.groups != groups || job.tag != item.data[39:32])
          stop_run("bench: JOB packet without a matching job record");
        job.index = job_index;
        job_index++;
        job.split(active_tiles);
        job.same_parity_before = (jobs.size() >= 2) ? jobs[jobs.size() - 2] : null;
        jobs.push_back(job);
        for (int t = 0; t < TILE_COUNT; t++) begin
          if (job.tile_count[t] > 0) begin
            tile_work work;
            work = new(job, job.tile_start[t], job.tile_count[t]);
            streams[t].items.push_back(work);
            streams[t].owed += work.total;
          end
        end
      end
    end
  endfunction

  // Handshakes

  function automatic void take_command();
    bit [3:0] opcode;
    int tiles;
    int blocks;
    int groups;
    command_item item;
    item = command_head;
    if (!command_offered || item == null)
      stop_run("bench: command handshake with nothing offered");
    foreach (gate_jobs[i])
      if (!gate_jobs[i].done_before(cycle))
        fail($sformatf("packet %h taken while the register had to hold the previous packet for job tag %0d", item.data, gate_jobs[i].tag));
    command_taken_cycle = cycle;
    command_offered = 0;
    command_head = null;
    gate_jobs.delete();
    opcode = item.data[63:60];
    tiles = int'(item.data[4:0]);
    blocks = int'(item.data[15:0]);
    groups = int'(item.data[29:16]);
    if (opcode == 4'd0) begin
      quick_leave_cycle = cycle;
    end else if (opcode == 4'd1 && tiles >= 1 && tiles <= TILE_COUNT) begin
      foreach (jobs[i])
        if (jobs[i].accepted && !jobs[i].complete)
          gate_jobs.push_back(jobs[i]);
    end else if (opcode == 4'd2 && blocks >= 1 && groups >= 1 && groups <= MAX_GROUPS) begin
      item.job.accepted = 1;
      item.job.accept_cycle = cycle;
      item.job.admit_cycle = -1;
      held_job = item.job;
      if (item.job.same_parity_before != null && !item.job.same_parity_before.complete)
        gate_jobs.push_back(item.job.same_parity_before);
    end else begin
      quick_leave_cycle = cycle;
      if (!error_expected) begin
        error_expected = 1;
        error_cycle = cycle;
      end
    end
  endfunction

  function automatic void take_operand(int t);
    tile_stream stream;
    tile_work work;
    job_record job;
    stream = streams[t];
    if (!stream.offered || stream.items.size() == 0)
      stop_run($sformatf("bench: tile %0d handshake with nothing offered", t));
    work = stream.items[0];
    job = work.job;
    if (!job.accepted || job.accept_cycle >= cycle)
      fail($sformatf("tile %0d took a beat of job tag %0d before its JOB packet was taken", t, job.tag));
    if (job.same_parity_before != null && !job.same_parity_before.done_before(cycle))
      fail($sformatf("tile %0d took a beat of job tag %0d before job tag %0d (same parity) sent its last result beat",
                     t, job.tag, job.same_parity_before.tag));
    // An idle tile offered its first beat by admission takes it soon after its job_valid
    if (work.beat == 0 && job.admit_cycle >= 0 && stream.offer_cycle <= job.admit_cycle
        && stream.last_beat_cycle < job.admit_cycle) begin
      if (cycle - job.admit_cycle > admission_to_beat)
        admission_to_beat = cycle - job.admit_cycle;
      if (cycle - job.admit_cycle > SPLIT_LIMIT + JOB_TO_BEAT)
        fail($sformatf("tile %0d took its first beat of job tag %0d %0d cycles after admission", t, job.tag,
                       cycle - job.admit_cycle));
    end
    if (stream.first_beat < 0)
      stream.first_beat = cycle;
    if (work.is_preamble()) begin
      stream.preambles++;
    end else begin
      stream.activations++;
      if (stream.first_activation < 0)
        stream.first_activation = cycle;
      stream.last_activation = cycle;
    end
    stream.accepted++;
    stream.owed--;
    stream.offered = 0;
    stream.last_beat_cycle = cycle;
    work.beat++;
    if (work.beat == work.total)
      void'(stream.items.pop_front());
  endfunction

  function automatic void take_result();
    job_record job;
    int block;
    int row;
    bit last_expected;
    job = null;
    foreach (jobs[i])
      if (jobs[i].accepted && !jobs[i].complete && jobs[i].tag == res_job)
        job = jobs[i];
    block = int'(res_block);
    row = int'(res_row);
    if (job == null) begin
      fail($sformatf("result beat for tag %0d, which has no job in flight (block %0d row %0d)", res_job, block, row));
      result_in_block = 0;
      return;
    end
    if (result_in_block) begin
      if (job != result_job || block != result_block || row != result_row + 1)
        fail($sformatf("beat tag %0d block %0d row %0d inside block %0d of tag %0d after row %0d",
                       res_job, block, row, result_block, result_job.tag, result_row));
    end else if (row != 0) begin
      fail($sformatf("block %0d of tag %0d starts with row %0d", block, res_job, row));
    end
    if (block >= job.blocks) begin
      fail($sformatf("tag %0d: block %0d out of range (B = %0d)", res_job, block, job.blocks));
      result_in_block = 0;
      return;
    end
    if (row == 0 && job.block_seen[block])
      fail($sformatf("tag %0d: block %0d sent twice", res_job, block));
    if (row == 0)
      job.block_seen[block] = 1;
    if (res_data !== job.expected[4 * block + row])
      fail($sformatf("tag %0d block %0d row %0d: expected %h, seen %h",
                     res_job, block, row, job.expected[4 * block + row], res_data));
    job.beats_seen++;
    last_expected = job.beats_seen == 4 * job.blocks;
    if (res_last !== last_expected)
      fail($sformatf("tag %0d block %0d row %0d: res_last %b after %0d of %0d beats",
                     res_job, block, row, res_last, job.beats_seen, 4 * job.blocks));
    if (last_expected) begin
      job.complete = 1;
      job.complete_cycle = cycle;
      job.complete_ns = $realtime / 1ns;
    end
    result_in_block = row != 3;
    result_job = job;
    result_block = block;
    result_row = row;
    if (job == contention_job && row == 0)
      check_collector_order(job, block);
  endfunction

  // Every partial of the contention job is a whole block of one tile, so the blocks of a column
  // leave the converter in the order in which its collector took them. In this job every tile with
  // a partial still to send has one waiting at each pick, so the next row served is the first one
  // after the last, in row order, that still has a partial.
  function automatic void check_collector_order(job_record job, int block);
    int tile;
    int column;
    int row;
    int expected;
    if (!contention_ready) begin
      for (int t = 0; t < TILE_COUNT; t++) begin
        if (job.tile_count[t] % job.groups != 0 || job.tile_start[t] % job.groups != 0)
          stop_run($sformatf("bench: contention job gives tile %0d a split block", t));
        partials_left[t] = int'(job.tile_count[t] / job.groups);
        next_block[t] = int'(job.tile_start[t] / job.groups);
        passed_over[t] = 0;
      end
      contention_ready = 1;
    end

    tile = -1;
    for (int t = 0; t < TILE_COUNT; t++)
      if (partials_left[t] > 0 && block >= next_block[t] && block < next_block[t] + partials_left[t])
        tile = t;
    if (tile < 0) begin
      fail($sformatf("contention: block %0d belongs to no tile with a partial left", block));
      return;
    end
    column = tile % 4;
    row = tile / 4;
    if (block != next_block[tile])
      fail($sformatf("contention: tile %0d sent block %0d before block %0d", tile, block, next_block[tile]));

    expected = -1;
    for (int step = 1; step <= 4 && expected < 0; step++)
      if (partials_left[4 * ((served_row[column] + step) % 4) + column] > 0)
        expected = (served_row[column] + step) % 4;
    if (row != expected)
      fail($sformatf("contention: collector %0d served tile %0d after tile %0d, round-robin order gives tile %0d",
                     column, tile, 4 * served_row[column] + column, 4 * expected + column));

    for (int other = 0; other < 4; other++) begin
      int t;
      t = 4 * other + column;
      if (other != row && partials_left[t] > 0) begin
        passed_over[t]++;
        if (passed_over[t] == OTHER_PARTIALS_LIMIT + 1)
          fail($sformatf("contention: tile %0d waits behind more than %0d other partials of collector %0d", t,
                         OTHER_PARTIALS_LIMIT, column));
      end
    end
    if (passed_over[tile] == OTHER_PARTIALS_LIMIT)
      full_waits++;
    passed_over[tile] = 0;
    partials_left[tile]--;
    next_block[tile]++;
    served_row[column] = row;
    partials_checked++;
  endfunction

  // A tile in mid-job with op_ready low waits for a drain row. Its first stall may start before its
  // first partial is offered, every later one starts behind a full drain buffer.
  function automatic void check_stalls();
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_stream stream;
      bit running;
      int limit;
      stream = streams[t];
      if (ready_cycle[t] < 0 && op_ready[t])
        ready_cycle[t] = cycle;
      running = stream.items.size() > 0 && stream.items[0].job == contention_job && stream.items[0].beat > 0;
      limit = (stalls_seen[t] == 0) ? FIRST_STALL_LIMIT : STEADY_STALL_LIMIT;
      if (running && op_valid[t] && !op_ready[t]) begin
        stall_cycles[t]++;
        if (stall_cycles[t] == limit + 1)
          fail($sformatf("contention: tile %0d op_ready low for more than %0d cycles", t, limit));
      end else if (stall_cycles[t] > 0) begin
        if (stalls_seen[t] == 0 && stall_cycles[t] > longest_first_stall)
          longest_first_stall = stall_cycles[t];
        if (stalls_seen[t] > 0 && stall_cycles[t] > longest_steady_stall)
          longest_steady_stall = stall_cycles[t];
        stalls_seen[t]++;
        stall_cycles[t] = 0;
      end
    end
  endfunction

  // Checks at each edge, on the values the engine saw and drove before it

  function automatic void check_edge();
    bit expected_busy;
    bit expected_error;

    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3) begin
        if (cmd_ready !== 1'b0)
          fail("cmd_ready not low from the third cycle of reset");
        if (op_ready !== '0)
          fail($sformatf("op_ready %h not low from the third cycle of reset", op_ready));
        if (res_valid !== 1'b0)
          fail("res_valid not low from the third cycle of reset");
        if (busy !== 1'b0)
          fail("busy not low from the third cycle of reset");
        if (cmd_error !== 1'b0)
          fail("cmd_error not low from the third cycle of reset");
      end
      result_stalled = 0;
      return;
    end
    low_edges = 0;
    high_edges++;

    if ($isunknown({cmd_ready, op_ready, res_valid, busy, cmd_error}))
      fail("control output unknown after reset");
    if (res_valid === 1'b1 && $isunknown({res_data, res_block, res_row, res_job, res_last}))
      fail("result beat with unknown bits");

    // Command register and status
    if (high_edges == 1) begin
      if (cmd_ready !== 1'b0)
        fail("cmd_ready high at the edge that first samples rst_n high");
      if (busy !== 1'b0)
        fail("busy high at the edge that first samples rst_n high");
    end else begin
      if (high_edges == 2 && cmd_ready !== 1'b1)
        fail("cmd_ready low in the first cycle after reset");
      if (command_taken_cycle == cycle - 1 && cmd_ready !== 1'b0)
        fail("cmd_ready high in the cycle after a packet was taken");
      if (quick_leave_cycle == cycle - 2 && cmd_ready !== 1'b1)
        fail("NOP or illegal packet still held at the second edge after it was taken");
      // A JOB leaves the register when it is admitted, which cmd_ready shows an edge later
      if (held_job != null && cmd_ready === 1'b1) begin
        held_job.admit_cycle = cycle - 1;
        held_job = null;
      end
      expected_busy = !cmd_ready || job_in_flight(cycle);
      if (busy !== expected_busy)
        fail($sformatf("busy %b, expected %b (cmd_ready %b, job in flight %b)", busy, expected_busy, cmd_ready,
                       job_in_flight(cycle)));
    end
    expected_error = error_expected && cycle >= error_cycle + 2;
    if (cmd_error !== expected_error)
      fail($sformatf("cmd_error %b, expected %b", cmd_error, expected_error));

    // A tile with no beats owed holds no job
    for (int t = 0; t < TILE_COUNT; t++)
      if (streams[t].owed == 0 && op_ready[t] !== 1'b0)
        fail($sformatf("tile %0d op_ready high with no job", t));

    // Result stream holds a stalled beat
    if (result_stalled) begin
      if (res_valid !== 1'b1)
        fail("res_valid dropped before the beat was taken");
      else if (res_data !== stalled_data || {res_block, res_row, res_job, res_last, 1'b0} !== stalled_fields)
        fail("result beat changed before it was taken");
    end

    if (contention_job != null)
      check_stalls();

    // Handshakes
    if (cmd_valid && cmd_ready) begin
      take_command();
      last_progress = cycle;
    end
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (op_valid[t] && op_ready[t]) begin
        take_operand(t);
        last_progress = cycle;
      end
    end
    if (res_valid && res_ready) begin
      take_result();
      last_progress = cycle;
    end
    result_stalled = res_valid && !res_ready;
    stalled_data = res_data;
    stalled_fields = {res_block, res_row, res_job, res_last, 1'b0};
  endfunction

  // Stimulus for the next cycle

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic void drive_reset_cycle();
    logic [TILE_COUNT*128-1:0] noise;
    for (int i = 0; i < TILE_COUNT * 4; i++)
      noise[32 * i +: 32] = $urandom;
    rst_n <= 1'b0;
    cmd_valid <= 1'($urandom);
    cmd_data <= {$urandom, $urandom};
    op_valid <= TILE_COUNT'($urandom);
    op_data <= noise;
    res_ready <= 1'($urandom);
  endfunction

  // Each tile of the contention job takes its first beat start_delay cycles after op_ready first rises
  function automatic void pace_contention();
    if (contention_job != null)
      for (int t = 0; t < TILE_COUNT; t++)
        streams[t].hold = ready_cycle[t] < 0 || cycle < ready_cycle[t] + start_delay[t] - 1;
  endfunction

  function automatic void drive_cycle();
    rst_n <= 1'b1;
    pace_contention();

    if (!command_offered && command_queue.size() > 0 && (first_after_reset || !chance(command_gap_percent))) begin
      command_head = command_queue.pop_front();
      offer_command(command_head);
      command_offered = 1;
      cmd_data <= command_head.data;
    end else if (!command_offered) begin
      cmd_data <= {$urandom, $urandom};
    end
    cmd_valid <= command_offered;

    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_stream stream;
      stream = streams[t];
      if (!stream.offered && stream.items.size() > 0 && !stream.hold
          && (first_after_reset || !chance(operand_gap_percent))) begin
        op_data[128 * t +: 128] <= stream.items[0].beat_data();
        stream.offered = 1;
        stream.offer_cycle = cycle;
      end else if (!stream.offered) begin
        // Data without valid is noise, so a tile that samples it fails
        op_data[128 * t +: 128] <= {$urandom, $urandom, $urandom, $urandom};
      end
      op_valid[t] <= stream.offered;
    end

    res_ready <= first_after_reset || chance(result_ready_percent);
    first_after_reset = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_edge();
    if (error_count >= MAX_ERRORS)
      stop_run("too many errors");
    if (work_outstanding() && cycle - last_progress > WATCHDOG_CYCLES)
      stop_run($sformatf("watchdog: no transfer for %0d cycles with work outstanding", WATCHDOG_CYCLES));
    if (cycle > RUN_LIMIT_CYCLES)
      stop_run("run exceeded its cycle limit");

    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      clear_state();
    end
    if (reset_left > 0) begin
      reset_left--;
      drive_reset_cycle();
      if (reset_left == 0)
        first_after_reset = 1;
    end else begin
      drive_cycle();
    end
  end

  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Holds rst_n low for exactly length edges; returns once the bench state is cleared
  task automatic begin_reset(int length);
    int seen;
    seen = reset_count;
    reset_request = length;
    while (reset_count == seen)
      @(posedge clk);
  endtask

  task automatic wait_reset_end();
    while (reset_left > 0 || reset_request > 0)
      @(posedge clk);
  endtask

  task automatic apply_reset();
    begin_reset(RESET_CYCLES);
    wait_reset_end();
  endtask

  function automatic void push_command(bit [63:0] data, job_record job = null);
    command_item item;
    item = new(data, job);
    command_queue.push_back(item);
  endfunction

  function automatic void send_config(int tiles);
    push_command(config_word(tiles));
  endfunction

  function automatic void send_nop();
    push_command(nop_word());
  endfunction

  function automatic void submit(job_record job);
    job.compute_expected();
    job.tag = next_tag;
    next_tag++;
    push_command(job_word(job.blocks, job.groups, job.tag), job);
  endfunction

  function automatic job_record random_job(int blocks, int groups);
    job_record job;
    job = new(blocks, groups);
    job.fill(data_style_t'($urandom_range(int'(STYLE_COUNT) - 1, 0)));
    return job;
  endfunction

  function automatic void inject_nan(job_record job);
    bit [7:0] nan;
    nan = ($urandom_range(1, 0) != 0) ? 8'h7F : 8'hFF;
    if ($urandom_range(2, 0) != 0)
      job.set_weight($urandom_range(job.depth - 1, 0), $urandom_range(job.width - 1, 0), nan);
    else
      job.set_activation($urandom_range(3, 0), $urandom_range(job.depth - 1, 0), nan);
  endfunction

  task automatic wait_idle();
    while (work_outstanding())
      @(posedge clk);
  endtask

  function automatic void set_traffic(int operand_gap, int result_ready, int command_gap);
    operand_gap_percent = operand_gap;
    result_ready_percent = result_ready;
    command_gap_percent = command_gap;
  endfunction

  function automatic void clear_rates();
    for (int t = 0; t < TILE_COUNT; t++)
      streams[t].clear_rate();
  endfunction

  // Sum over tiles of 32 MACs per activation beat, from the first to the last activation beat
  function automatic real activation_rate();
    real total;
    total = 0.0;
    for (int t = 0; t < TILE_COUNT; t++)
      if (streams[t].activations > 0)
        total += 32.0 * streams[t].activations / (streams[t].last_activation - streams[t].first_activation + 1);
    return total;
  endfunction

  // The same from each tile's first beat, preambles included
  function automatic real stream_rate();
    real total;
    total = 0.0;
    for (int t = 0; t < TILE_COUNT; t++)
      if (streams[t].activations > 0)
        total += 32.0 * streams[t].activations / (streams[t].last_activation - streams[t].first_beat + 1);
    return total;
  endfunction

  // Rate with only the preambles lost
  function automatic real preamble_rate();
    real total;
    total = 0.0;
    for (int t = 0; t < TILE_COUNT; t++)
      if (streams[t].activations > 0)
        total += 32.0 * streams[t].activations / (streams[t].activations + streams[t].preambles);
    return total;
  endfunction

  // Runs

  // Sustained workload: no valid gap, no ready stall, and no bubble in any tile
  task automatic run_workload();
    job_record job;
    real figure;
    set_traffic(0, 100, 0);
    job = new(64, 512);
    job.fill(STYLE_UNIFORM);
    clear_rates();
    submit(job);
    wait_idle();
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_stream stream;
      stream = streams[t];
      if (stream.activations != stream.last_activation - stream.first_activation + 1)
        fail($sformatf("tile %0d took %0d activation beats in %0d cycles", t, stream.activations,
                       stream.last_activation - stream.first_activation + 1));
    end
    figure = activation_rate();
    $display("FIGURE macs_per_cycle %0.3f", figure);
    if (figure < 32.0 * TILE_COUNT)
      fail($sformatf("throughput %0.3f MACs a cycle, below %0d", figure, 32 * TILE_COUNT));
  endtask

  // Rate of a tile stream against the loss from preambles alone
  function automatic real report_stream_rate(string name);
    real measured;
    real predicted;
    measured = stream_rate();
    predicted = preamble_rate();
    $display("%s: %0.3f MACs a cycle, %0.3f predicted from the preambles", name, measured, predicted);
    $display("FIGURE %s_macs_per_cycle %0.3f", name, measured);
    $display("FIGURE %s_predicted_macs_per_cycle %0.3f", name, predicted);
    return predicted - measured;
  endfunction

  // Jobs back to back at K = 256, each tile 128 k-groups a job
  task automatic run_back_to_back();
    real shortfall;
    set_traffic(0, 100, 0);
    clear_rates();
    repeat (4)
      submit(random_job(64, 32));
    wait_idle();
    shortfall = report_stream_rate("back_to_back");
    $display("back_to_back: tolerance %0.3f MACs a cycle", RATE_TOLERANCE);
    if (shortfall > RATE_TOLERANCE)
      fail($sformatf("back-to-back rate %0.3f MACs a cycle below the prediction", shortfall));
  endtask

  // One job at K = 128, where the collectors and the result stream are fully used
  task automatic run_k128();
    real measured;
    real predicted;
    set_traffic(0, 100, 0);
    clear_rates();
    submit(random_job(64, 16));
    wait_idle();
    void'(report_stream_rate("k128"));

    // The converter's first round stalls tile 15 once, by one cycle
    measured = stream_rate();
    predicted = 32.0 * 256.0 * (15.0 / 260.0 + 1.0 / 261.0);
    $display("k128: %0.3f predicted with the converter's first round, tolerance %0.3f", predicted, RATE_TOLERANCE);
    $display("FIGURE k128_round_predicted_macs_per_cycle %0.3f", predicted);
    if (predicted - measured > RATE_TOLERANCE)
      fail($sformatf("K = 128 rate %0.3f MACs a cycle, below the prediction %0.3f", measured, predicted));
  endtask

  // Random shapes, tile counts, overlap and back-pressure
  task automatic run_random();
    longint end_cycle;
    int tiles;
    tiles = TILE_COUNT;
    end_cycle = cycle + 4500;
    while (cycle < end_cycle) begin
      int choice;
      choice = $urandom_range(99, 0);
      if ($urandom_range(5, 0) == 0)
        set_traffic($urandom_range(40, 0), $urandom_range(100, 25), $urandom_range(50, 0));
      if (choice < 10) begin
        tiles = $urandom_range(TILE_COUNT, 1);
        send_config(tiles);
      end else if (choice < 15) begin
        send_nop();
      end else begin
        int groups;
        int blocks;
        int limit;
        job_record job;
        case ($urandom_range(9, 0))
          0, 1, 2: groups = $urandom_range(8, 1);
          3, 4, 5, 6, 7: groups = $urandom_range(40, 9);
          default: groups = $urandom_range(128, 41);
        endcase
        limit = (160 * tiles) / groups;
        if (limit < 1)
          limit = 1;
        if (limit > 48)
          limit = 48;
        blocks = $urandom_range(limit, 1);
        job = random_job(blocks, groups);
        if ($urandom_range(4, 0) == 0)
          inject_nan(job);
        submit(job);
      end
      if ($urandom_range(7, 0) == 0) begin
        int t;
        t = $urandom_range(TILE_COUNT - 1, 0);
        streams[t].hold = 1;
        wait_cycles($urandom_range(300, 50));
        streams[t].hold = 0;
      end
      // Results held back long enough to fill every buffer up to the tiles
      if ($urandom_range(9, 0) == 0) begin
        int ready;
        ready = result_ready_percent;
        result_ready_percent = 0;
        wait_cycles($urandom_range(400, 100));
        result_ready_percent = ready;
      end
      while (command_queue.size() > 1)
        @(posedge clk);
      if ($urandom_range(3, 0) == 0)
        wait_cycles($urandom_range(200, 1));
    end
  endtask

  // Patterns of 4 products for one output, used by the rounding job
  function automatic void place_pattern(job_record job, int row, int column, int pattern);
    bit [7:0] pairs[4][2];
    int base;
    for (int j = 0; j < 4; j++) begin
      pairs[j][0] = 8'h00;
      pairs[j][1] = 8'h80;
    end
    case (pattern)
      0: begin  // 2^8 + half an ulp, even: down
        pairs[0] = '{8'h58, 8'h58};
        pairs[1] = '{8'h02, 8'h02};
      end
      1: begin  // 2^8 + ulp + half an ulp, odd: up
        pairs[0] = '{8'h58, 8'h58};
        pairs[1] = '{8'h04, 8'h02};
        pairs[2] = '{8'h02, 8'h02};
      end
      2: begin  // above half an ulp: up
        pairs[0] = '{8'h58, 8'h58};
        pairs[1] = '{8'h02, 8'h02};
        pairs[2] = '{8'h01, 8'h01};
      end
      3: begin  // below half an ulp: down
        pairs[0] = '{8'h58, 8'h58};
        pairs[1] = '{8'h01, 8'h01};
      end
      4: begin  // 2^9 - 2^-16 rounds up into the next binade
        pairs[0] = '{8'h60, 8'h58};
        pairs[1] = '{8'h84, 8'h02};
        pairs[2] = '{8'h02, 8'h02};
      end
      5: begin  // negative, odd tie
        pairs[0] = '{8'hD8, 8'h58};
        pairs[1] = '{8'h84, 8'h02};
        pairs[2] = '{8'h82, 8'h02};
      end
      6: begin  // exact cancellation of the largest products
        pairs[0] = '{8'h7E, 8'h7E};
        pairs[1] = '{8'hFE, 8'h7E};
        pairs[2] = '{8'h7E, 8'hFE};
        pairs[3] = '{8'h7E, 8'h7E};
      end
      7: begin  // negative zeros only
        pairs[0] = '{8'h80, 8'h80};
        pairs[1] = '{8'h80, 8'h38};
        pairs[2] = '{8'hB8, 8'h00};
      end
      8: pairs[0] = '{8'h01, 8'h01};
      9: pairs[0] = '{8'h81, 8'h01};
      10: for (int j = 0; j < 4; j++) pairs[j] = '{8'h7E, 8'h7E};
      11: for (int j = 0; j < 4; j++) pairs[j] = '{8'h7E, 8'hFE};
      12: begin
        pairs[0] = '{8'h07, 8'h07};
        pairs[1] = '{8'h05, 8'h83};
        pairs[2] = '{8'h01, 8'h06};
        pairs[3] = '{8'h82, 8'h81};
      end
      13: begin  // largest product and the smallest: rounds down
        pairs[0] = '{8'h7E, 8'h7E};
        pairs[1] = '{8'h01, 8'h01};
      end
      14: begin
        pairs[0] = '{8'h38, 8'h38};
        pairs[1] = '{8'h30, 8'hB8};
        pairs[2] = '{8'h08, 8'h08};
      end
      default:
        for (int j = 0; j < 4; j++) pairs[j] = '{finite_byte(STYLE_UNIFORM), finite_byte(STYLE_UNIFORM)};
    endcase
    base = 16 * row + 4 * column;
    for (int j = 0; j < 4; j++) begin
      job.set_activation(row, base + j, pairs[j][0]);
      job.set_weight(base + j, column, pairs[j][1]);
    end
  endfunction

  // Each output owns 4 k of its own, and every other operand is a signed zero
  function automatic job_record rounding_job();
    job_record job;
    job = new(1, 8);
    foreach (job.activation[i])
      job.activation[i] = ($urandom_range(1, 0) != 0) ? 8'h80 : 8'h00;
    foreach (job.weight[i])
      job.weight[i] = ($urandom_range(1, 0) != 0) ? 8'h80 : 8'h00;
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++)
        place_pattern(job, row, column, 4 * row + column);
    return job;
  endfunction

  // NaN in an activation row, in a weight column and times zero
  function automatic job_record nan_job();
    job_record job;
    job = new(3, 4);
    job.fill(STYLE_NARROW);
    job.set_activation(2, 5, 8'h7F);
    job.set_weight(7, 4 * 1 + 3, 8'hFF);
    for (int row = 0; row < 4; row++)
      job.set_activation(row, 20, 8'h00);
    job.set_weight(20, 4 * 2 + 0, 8'h7F);
    return job;
  endfunction

  // One NaN per output, placed so that together the jobs pass a NaN through every lane of every tile.
  // With B = 32 and G = 2 each tile computes two whole blocks, both k-groups of each.
  function automatic job_record lane_nan_job(int pass);
    job_record job;
    job = new(32, 2);
    job.fill(STYLE_NARROW);
    if (pass < 2) begin
      for (int row = 0; row < 4; row++)
        job.set_activation(row, 8 * $urandom_range(1, 0) + row + 4 * pass, ($urandom_range(1, 0) != 0) ? 8'h7F : 8'hFF);
    end else begin
      for (int block = 0; block < job.blocks; block++)
        for (int column = 0; column < 4; column++)
          job.set_weight(8 * $urandom_range(1, 0) + 2 * (pass - 2) + block % 2, 4 * block + column,
                         ($urandom_range(1, 0) != 0) ? 8'h7F : 8'hFF);
    end
    return job;
  endfunction

  // K = 65,536: sums near the accumulator's range, exact cancellation of huge partials
  function automatic job_record range_job();
    job_record job;
    int half;
    job = new(1, MAX_GROUPS);
    half = job.depth / 2;
    for (int k = 0; k < job.depth; k++) begin
      job.set_activation(0, k, 8'h7E);
      job.set_activation(1, k, 8'hFE);
      job.set_activation(2, k, (k < half) ? 8'h7E : 8'hFE);
      job.set_activation(3, k, finite_byte(STYLE_LARGE));
      job.set_weight(k, 0, 8'h7E);
      job.set_weight(k, 1, 8'h7E);
      job.set_weight(k, 2, finite_byte(STYLE_SUBNORMAL));
      job.set_weight(k, 3, finite_byte(STYLE_UNIFORM));
    end
    job.set_weight(12345, 1, 8'h01);
    job.set_weight(40000, 1, 8'h81);
    return job;
  endfunction

  task automatic run_special();
    job_record rounding;
    job_record nan;
    job_record wide;
    set_traffic(5, 90, 0);
    submit(range_job());
    rounding = rounding_job();
    nan = nan_job();
    // Whole blocks on one tile go straight to the converter, split ones through the fixup
    send_config(1);
    submit(rounding.copy());
    submit(nan.copy());
    send_config(TILE_COUNT);
    submit(rounding);
    submit(nan);
    wide = new(4, 64);
    wide.fill(STYLE_LARGE);
    submit(random_job(8, 16));
    send_config(5);
    submit(wide);
    send_config(TILE_COUNT);
    for (int pass = 0; pass < 6; pass++)
      submit(lane_nan_job(pass));
    // Many blocks of three k-groups: drain-buffer stalls, and tiles 14 and 15 share block 2,062,
    // so block indices up to bit 11 pass through the partial buffer and the fixup
    wide = new(2200, 3);
    wide.fill(STYLE_LARGE);
    submit(wide);
    // G = 4,373 on 16 tiles: tile 1 starts 4,099 k-groups before the block's end, so bit 12 of
    // its block counter is set at its first decrement
    submit(random_job(1, 4373));
    wait_idle();
  endtask

  // Jobs with fewer iterations than tiles and blocks of two and more segments
  task automatic run_small();
    int shapes[16][3] = '{
      '{16, 1, 1}, '{16, 1, 3}, '{16, 3, 5}, '{16, 2, 7}, '{16, 1, 16}, '{16, 1, 40}, '{16, 5, 3}, '{16, 4, 1},
      '{16, 17, 1}, '{16, 3, 11}, '{3, 2, 5}, '{3, 1, 2}, '{7, 3, 4}, '{7, 1, 9}, '{16, 2, 13}, '{16, 1, 2}};
    int tiles;
    set_traffic(10, 80, 10);
    tiles = TILE_COUNT;
    foreach (shapes[i]) begin
      if (shapes[i][0] != tiles) begin
        tiles = shapes[i][0];
        send_config(tiles);
      end
      submit(random_job(shapes[i][1], shapes[i][2]));
    end
    wait_idle();
  endtask

  // Legal packets, including reserved bits, and every kind of illegal one
  task automatic run_commands();
    bit [63:0] illegal[12];
    set_traffic(5, 90, 0);

    repeat (3)
      send_nop();
    wait_idle();

    // CONFIG waits for the jobs in flight, JOB for the job two admissions back
    submit(random_job(6, 20));
    send_config(5);
    submit(random_job(5, 9));
    send_nop();
    submit(random_job(7, 3));
    submit(random_job(3, 13));
    send_nop();
    send_config(TILE_COUNT);
    submit(random_job(9, 11));
    send_nop();
    wait_idle();

    illegal[0] = nop_word();
    illegal[0][63:60] = 4'd3;
    illegal[1] = nop_word();
    illegal[1][63:60] = 4'd15;
    illegal[2] = nop_word();
    illegal[2][63:60] = 4'($urandom_range(14, 4));
    illegal[3] = config_word(0);
    illegal[4] = config_word(TILE_COUNT + 1);
    illegal[5] = config_word(31);
    illegal[6] = job_word(0, 4, 8'h00);
    illegal[7] = job_word(2, 0, 8'h00);
    illegal[8] = job_word(2, MAX_GROUPS + 1, 8'h00);
    illegal[9] = job_word(2, 16383, 8'h00);
    illegal[10] = job_word(0, 0, 8'h00);
    illegal[11] = config_word(0);
    illegal[11][63:60] = 4'd9;
    foreach (illegal[i]) begin
      apply_reset();
      send_config(7);
      submit(random_job(3, 4));
      push_command(illegal[i]);
      send_nop();
      // A still 7: a dropped CONFIG changes nothing
      submit(random_job(2, 5));
      push_command(illegal[(i + 1) % 12]);
      wait_idle();
    end
  endtask

  // Reset at the minimum length from states in mid-traffic, then an access on every stream at once
  task automatic run_reset();
    for (int scenario = 0; scenario < 8; scenario++) begin
      set_traffic($urandom_range(30, 0), $urandom_range(100, 40), $urandom_range(30, 0));
      case (scenario)
        0: begin
          submit(random_job(12, 24));
          wait_cycles($urandom_range(150, 20));
        end
        1: begin
          submit(random_job(8, 16));
          send_config(3);
          submit(random_job(4, 9));
          wait_cycles($urandom_range(60, 20));
        end
        2: begin
          push_command(config_word(0));
          submit(random_job(6, 10));
          wait_cycles($urandom_range(80, 10));
        end
        3: begin
          set_traffic(0, 10, 0);
          submit(random_job(16, 4));
          while (!(res_valid && !res_ready))
            @(posedge clk);
        end
        4: begin
          submit(random_job(3, 8));
          submit(random_job(3, 8));
          submit(random_job(3, 8));
          while (!(cmd_valid && cmd_ready && jobs.size() >= 3))
            @(posedge clk);
        end
        5: begin
          submit(random_job(2, 40));
          while (!(res_valid && res_ready))
            @(posedge clk);
          wait_cycles($urandom_range(3, 0));
        end
        default: begin
          submit(random_job($urandom_range(10, 1), $urandom_range(30, 1)));
          wait_cycles($urandom_range(40, 0));
        end
      endcase
      begin_reset(RESET_CYCLES);
      submit(random_job(5, 7));
      wait_reset_end();
      wait_idle();
    end

    // Reset in each of the cycles around a command transfer
    for (int offset = 0; offset < 4; offset++) begin
      set_traffic(0, 100, 0);
      submit(random_job(4, 6));
      while (!command_offered)
        @(posedge clk);
      wait_cycles(offset);
      begin_reset(RESET_CYCLES);
      submit(random_job(5, 7));
      wait_reset_end();
      wait_idle();
    end

    run_reset_sweep();
  endtask

  // One block in two segments and nothing else in flight: last landing to last FP32 beat
  task automatic measure_fixup(int groups);
    job_record job;
    longint writes;
    int latency;
    writes = fakeram_write_log::writes;
    job = random_job(1, groups);
    submit(job);
    wait_idle();
    writes = fakeram_write_log::writes - writes;
    if (writes == 0) begin
      fail($sformatf("fixup G = %0d: no partial-buffer write seen, so the landing cannot be measured", groups));
      return;
    end
    latency = int'((job.complete_ns - fakeram_write_log::last_write_ns) / period_ns);
    $display("fixup G = %0d: %0d macro writes, last landing to last FP32 beat %0d cycles, limit %0d",
             groups, writes, latency, FIXUP_LIMIT);
    $display("FIGURE fixup_g%0d_cycles %0d", groups, latency);
    if (latency > FIXUP_LIMIT)
      fail($sformatf("fixup G = %0d took %0d cycles from the last landing", groups, latency));
  endtask

  task automatic run_fixup();
    set_traffic(0, 100, 0);
    send_config(2);
    measure_fixup(64);
    measure_fixup(5);
    measure_fixup(2);
  endtask

  // Job 0 held by a stalled tile while job 1 finishes; job 2 reuses job 0's parity and must wait
  task automatic run_out_of_order();
    job_record first;
    job_record second;
    job_record third;
    longint limit;
    set_traffic(0, 100, 0);
    first = random_job(15, 32);
    second = random_job(1, 4);
    third = random_job(8, 8);
    submit(first);
    while (streams[TILE_COUNT - 1].accepted < 60)
      @(posedge clk);
    streams[TILE_COUNT - 1].hold = 1;
    submit(second);
    submit(third);
    limit = cycle + 1500;
    while (!second.complete && cycle < limit)
      @(posedge clk);
    if (!second.complete)
      fail("job 1 did not finish while tile 15 held job 0");
    wait_cycles(150);
    if (first.complete)
      fail("job 0 finished although tile 15 still owes beats");
    streams[TILE_COUNT - 1].hold = 0;
    wait_idle();
    if (!(second.complete_cycle < first.complete_cycle && first.complete_cycle < third.complete_cycle))
      fail("jobs did not finish in the order 1, 0, 2");
  endtask

  // Resets at every cycle while the collectors take the partials of 16 whole blocks, so that each
  // collector is reset holding each word of a partial. The next job's blocks then pass through the
  // same per-tile entries, and a collector that acts on a stale word shows it in their indices.
  task automatic run_reset_sweep();
    job_record job;
    longint taken;
    longint span;
    set_traffic(0, 100, 0);
    job = random_job(16, 1);
    submit(job);
    wait_idle();
    span = job.complete_cycle - job.accept_cycle;
    for (longint offset = span - SWEEP_FIRST; offset <= span - SWEEP_LAST; offset++) begin
      // Both jobs take parity 0, so they share the per-tile entries
      apply_reset();
      submit(random_job(16, 1));
      while (command_queue.size() > 0 || command_offered)
        @(posedge clk);
      taken = command_taken_cycle;
      while (cycle < taken + offset)
        @(posedge clk);
      begin_reset(RESET_CYCLES);
      submit(random_job(16, 1));
      wait_reset_end();
      wait_idle();
    end
  endtask

  // Blocks of one k-group, CONTENTION_ROUNDS whole blocks a tile, so that the four tiles of every
  // column contend for their collector in every round. The order of each column's blocks at the
  // result port shows the round-robin, and the tiles' op_ready stalls show how long each waits.
  task automatic run_contention();
    job_record job;
    apply_reset();
    set_traffic(0, 100, 0);
    job = random_job(TILE_COUNT * CONTENTION_ROUNDS, 1);
    partials_checked = 0;
    full_waits = 0;
    longest_first_stall = 0;
    longest_steady_stall = 0;
    // Tile t's op_ready first rises 76 + t cycles after admission, so the columns would start 1
    // cycle apart and the rows 4. The delays start the four rows of a column together and the
    // columns 4 cycles apart, so that each collector asks for the converter while it is free, as
    // the bound assumes.
    for (int t = 0; t < TILE_COUNT; t++) begin
      stall_cycles[t] = 0;
      stalls_seen[t] = 0;
      ready_cycle[t] = -1;
      start_delay[t] = 1 + 3 * (t % 4) + 4 * (3 - t / 4);
    end
    contention_job = job;
    submit(job);
    wait_idle();
    contention_job = null;
    for (int t = 0; t < TILE_COUNT; t++)
      streams[t].hold = 0;

    $display("contention: %0d partials in round-robin order, %0d behind %0d others", partials_checked, full_waits,
             OTHER_PARTIALS_LIMIT);
    $display("contention: longest op_ready stall %0d cycles first, %0d later, limits %0d and %0d",
             longest_first_stall, longest_steady_stall, FIRST_STALL_LIMIT, STEADY_STALL_LIMIT);
    $display("FIGURE contention_stall_cycles %0d", longest_steady_stall);
    if (partials_checked != TILE_COUNT * CONTENTION_ROUNDS)
      fail($sformatf("contention: %0d partials checked, %0d sent", partials_checked, TILE_COUNT * CONTENTION_ROUNDS));
    // Without steady contention the bound is never approached and the run shows nothing
    if (longest_steady_stall != STEADY_STALL_LIMIT)
      fail($sformatf("contention: longest later stall %0d cycles, steady contention gives %0d", longest_steady_stall,
                     STEADY_STALL_LIMIT));
  endtask

  // Tiles without a job in one job, then all tiles; reduced and raised tile counts
  task automatic run_skip_tiles();
    set_traffic(10, 80, 0);
    submit(random_job(1, 8));
    submit(random_job(16, 16));
    submit(random_job(2, 2));
    submit(random_job(20, 8));
    send_config(6);
    submit(random_job(6, 10));
    send_config(TILE_COUNT);
    submit(random_job(12, 9));
    send_config(1);
    submit(random_job(2, 3));
    send_config(TILE_COUNT);
    submit(random_job(5, 13));
    wait_idle();
  endtask

  initial begin
    string test;
    int seed;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    op_valid = '0;
    op_data = '0;
    res_ready = 1'b0;
    cycle = 0;
    admission_to_beat = 0;
    error_count = 0;
    last_progress = 0;
    reset_request = 0;
    reset_left = 0;
    reset_count = 0;
    low_edges = 0;
    high_edges = 0;
    first_after_reset = 0;
    for (int t = 0; t < TILE_COUNT; t++)
      streams[t] = new();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    next_tag = 8'($urandom);
    set_traffic(0, 100, 0);
    $display("boucle_mme_tb: test %s, seed %0d, clock %0.3f ns", test, seed, period_ns);

    apply_reset();
    case (test)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "k128": run_k128();
      "random": run_random();
      "special": run_special();
      "small": run_small();
      "commands": run_commands();
      "reset": run_reset();
      "fixup": run_fixup();
      "out_of_order": run_out_of_order();
      "skip_tiles": run_skip_tiles();
      "contention": run_contention();
      default: stop_run($sformatf("unknown test %s", test));
    endcase
    // The bench may have no more than twelve runs, so +contention adds this case to another run
    if (test != "contention" && $test$plusargs("contention")) begin
      wait_idle();
      run_contention();
    end
    finish_run();
  end

  task automatic finish_run();
    wait_idle();
    // Stray beats or a late ready show up in these cycles
    wait_cycles(40);
    if (busy !== 1'b0)
      fail("busy high at the end of the run");
    if (res_valid !== 1'b0)
      fail("res_valid high after the last job");
    if (admission_to_beat > 0)
      $display("admission to an idle tile's first beat: at most %0d cycles, limit %0d",
               admission_to_beat, SPLIT_LIMIT + JOB_TO_BEAT);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
