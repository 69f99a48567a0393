// Self-checking testbench of one compute tile at its own ports
module mme_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import boucle_mme_tb_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 3000;
  localparam longint RUN_LIMIT_CYCLES = 60000;
  localparam int RESET_CYCLES = 8;
  localparam int STAGE5_DELAY = 5;

  // One job of the tile: its bus fields and its operands by iteration

  class tile_job;
    int offset;
    int groups;
    int count;
    bit parity;
    int known;
    int beats;
    longint total;
    bit [7:0] activation[];
    bit [7:0] weight[];

    // Only the first known iterations are offered and checked; a longer job is abandoned by reset
    function new(int offset, int groups, int count, int parity, data_style_t style, int known);
      this.offset = offset;
      this.groups = groups;
      this.count = count;
      // The parity comes in as an int, because a one-bit argument kept stray upper bits in the
      // simulator and they reached bits 63:60 of the expected words
      this.parity = parity[0];
      this.known = (known > 0 && known < count) ? known : count;
      beats = 4 * (this.known + 1);
      total = 4 * (longint'(count) + 1);
      activation = new[32 * this.known];
      weight = new[32 * this.known];
      foreach (activation[i])
        activation[i] = finite_byte(style);
      foreach (weight[i])
        weight[i] = finite_byte(style);
    endfunction

    // Byte j of row r (activation) or column r (weight) of iteration i
    function int position(int iteration, int r, int j);
      return 32 * iteration + 8 * r + j;
    endfunction

    function bit ends_partial(int iteration);
      return (longint'(offset) + iteration) % groups == groups - 1 || iteration == count - 1;
    endfunction

    // Beat of a partial's last k-group, which needs its drain row
    function bit needs_row(int beat);
      return beat >= 4 && ends_partial((beat - 4) / 4);
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] data;
      int row;
      int next;
      row = beat % 4;
      next = (beat < 4) ? 0 : (beat - 4) / 4 + 1;
      for (int j = 0; j < 8; j++) begin
        data[8 * j +: 8] = (beat < 4) ? ignored_byte() : activation[position(next - 1, row, j)];
        if (next < known)
          data[64 + 8 * j +: 8] = weight[position(next, row, j)];
        else
          data[64 + 8 * j +: 8] = (next < count) ? finite_byte(STYLE_UNIFORM) : ignored_byte();
      end
      return data;
    endfunction

    // The job's accumulator words in the order the tile sends them
    function void append_words(ref bit [63:0] words[$]);
      int first;
      longint sum;
      bit nan;
      bit [7:0] a;
      bit [7:0] b;
      bit last_partial;
      bit last_word;
      bit [63:0] word;
      first = 0;
      for (int i = 0; i < known; i++) begin
        if (ends_partial(i)) begin
          for (int w = 0; w < 16; w++) begin
            sum = 0;
            nan = 0;
            for (int it = first; it <= i; it++) begin
              for (int j = 0; j < 8; j++) begin
                a = activation[position(it, w / 4, j)];
                b = weight[position(it, w % 4, j)];
                if (e4m3_is_nan(a) || e4m3_is_nan(b))
                  nan = 1;
                else
                  sum += product_table[{a, b}];
              end
            end
            last_partial = i == count - 1;
            last_word = w == 15;
            word = {4'd0, parity, last_partial, last_word, nan, sum[55:0]};
            words.push_back(word);
          end
          first = i + 1;
        end
      end
    endfunction
  endclass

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

  // Tile

  logic rst_n;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;
  logic [127:0] op_data;
  logic op_valid;
  wire op_ready;
  wire [63:0] acc_data;
  wire acc_valid;
  logic acc_ready;
  logic job_valid;
  logic [12:0] job_offset;
  logic [29:0] job_count;
  logic [13:0] job_groups;
  logic job_parity;

  mme_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .acc_data(acc_data),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .job_valid(job_valid),
    .job_offset(job_offset),
    .job_count(job_count),
    .job_groups(job_groups),
    .job_parity(job_parity)
  );

  // Bench state

  longint cycle;
  int error_count;
  longint last_progress;

  tile_job plan[$];
  tile_job stream[$];
  int stream_beat;
  bit beat_offered;
  bit [63:0] expected_words[$];
  longint words_checked;

  int operand_gap_percent;
  int acc_ready_percent;
  int pulse_percent;
  bit acc_ready_hold;

  int reset_left;
  int reset_request;
  int reset_count;
  int low_edges;
  bit tile_reset_n;
  bit checking;

  // Model of the tile's job and drain state, from the port rules
  bit model_active;
  bit model_queued;
  tile_job model_current;
  tile_job model_next;
  int model_beat;
  bit model_skid;
  bit model_skid_needs_row;
  bit [1:0] model_skid_row;
  bit model_skid_job_end;
  bit [3:0] model_reserved;
  bit [3:0] model_written;
  bit [STAGE5_DELAY-1:0] pipe_valid;
  bit [STAGE5_DELAY-1:0][1:0] pipe_row;
  int model_read;
  bit model_output;

  bit acc_stalled;
  logic [63:0] stalled_word;
  longint first_handshake;
  longint last_handshake;
  longint handshakes;
  longint stall_cycles;
  longint drain_stall_beats;
  longint window_pulses;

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

  function automatic void clear_model();
    model_active = 0;
    model_queued = 0;
    model_current = null;
    model_next = null;
    model_beat = 0;
    model_skid = 0;
    model_skid_needs_row = 0;
    model_skid_row = 0;
    model_skid_job_end = 0;
    model_reserved = '0;
    model_written = '0;
    pipe_valid = '0;
    model_read = 0;
    model_output = 0;
    acc_stalled = 0;
  endfunction

  function automatic bit work_outstanding();
    return plan.size() > 0 || stream.size() > 0 || expected_words.size() > 0;
  endfunction

  // Checks and model step at each edge, on the values the tile saw and drove before it

  function automatic void check_edge();
    bit expect_ready;
    bit expect_valid;
    bit handshake;
    bit needs_row;
    bit allowed;
    bit advance;
    bit taken;
    bit taken_needs_row;
    bit skid_load;
    bit job_end;
    bit take;
    bit start;
    bit was_active;
    bit was_queued;
    bit transfers_lost;
    bit output_load;
    bit [3:0] freed;
    bit [1:0] row;
    int read_row;

    if (!tile_reset_n) begin
      if (checking && (op_ready !== 1'b0 || acc_valid !== 1'b0))
        fail($sformatf("op_ready %b acc_valid %b while the tile is in reset", op_ready, acc_valid));
      clear_model();
      return;
    end
    if (!checking)
      return;

    // Outputs against the model
    expect_ready = model_active && !model_skid;
    expect_valid = model_output;
    if (op_ready !== expect_ready)
      fail($sformatf("op_ready %b, expected %b (job %b, queued %b, beat %0d, held beat %b, rows reserved %b)",
                     op_ready, expect_ready, model_active, model_queued, model_beat, model_skid, model_reserved));
    if (acc_valid !== expect_valid)
      fail($sformatf("acc_valid %b, expected %b (rows written %b, read word %0d)", acc_valid, expect_valid,
                     model_written, model_read));
    if (acc_valid === 1'b1 && acc_data[63:60] !== 4'd0)
      fail($sformatf("acc_data bits 63:60 are %h", acc_data[63:60]));
    if (acc_stalled && (acc_valid !== 1'b1 || acc_data !== stalled_word))
      fail($sformatf("accumulator word changed before it was taken: %h, then %b %h", stalled_word, acc_valid,
                     acc_data));

    // Operand and accumulator handshakes; in the first cycle of a reset they may be lost
    transfers_lost = !rst_n;
    handshake = op_valid && op_ready;
    if (handshake && !transfers_lost) begin
      if (!beat_offered || stream.size() == 0)
        stop_run("bench: operand handshake with nothing offered");
      if (stream[0] != model_current)
        fail("beat taken for a job that the tile does not run");
      if (first_handshake < 0)
        first_handshake = cycle;
      last_handshake = cycle;
      handshakes++;
      beat_offered = 0;
      stream_beat++;
      if (stream_beat == stream[0].beats) begin
        void'(stream.pop_front());
        stream_beat = 0;
      end
      last_progress = cycle;
    end
    if (acc_valid && acc_ready && !transfers_lost) begin
      if (expected_words.size() == 0) begin
        fail($sformatf("accumulator word %h with none expected", acc_data));
      end else begin
        bit [63:0] word;
        word = expected_words.pop_front();
        if (acc_data !== word)
          fail($sformatf("word %0d: expected %h, seen %h", words_checked, word, acc_data));
        words_checked++;
      end
      last_progress = cycle;
    end
    acc_stalled = acc_valid && !acc_ready;
    stalled_word = acc_data;

    // Admission: a beat taken at the port goes on at once or waits in the skid register, and a
    // beat of a partial's last k-group goes on only while its drain row is free. The skid beat
    // keeps the row and flags of its own job, which may have ended already.
    taken = handshake && expect_ready;
    taken_needs_row = 0;
    job_end = 0;
    if (taken) begin
      taken_needs_row = model_current.needs_row(model_beat);
      job_end = model_beat == model_current.total - 1;
    end
    if (model_skid) begin
      needs_row = model_skid_needs_row;
      row = model_skid_row;
    end else begin
      needs_row = taken_needs_row;
      row = 2'(model_beat % 4);
    end
    allowed = !(needs_row && model_reserved[row]);
    advance = (model_skid || taken) && allowed;
    skid_load = taken && !allowed;
    if (skid_load)
      stall_cycles++;
    if (needs_row && !allowed)
      drain_stall_beats++;

    // Drain: a row is written in stage 5 and frees when its fourth word enters the output register
    read_row = model_read / 4;
    output_load = model_written[read_row] && (!model_output || acc_ready);
    freed = '0;
    if (output_load && model_read % 4 == 3)
      freed[read_row] = 1'b1;

    // Job intake: a job is held from its pulse until its last beat is taken, and the queue
    // register takes a pulse unless the tile holds two jobs
    take = job_valid && !(model_active && model_queued);
    start = model_queued && (job_end || !model_active);
    if (job_valid && !take)
      stop_run("bench: job pulse while the tile holds two jobs");
    if (take && plan.size() == 0)
      stop_run("bench: job pulse with no job planned");

    // A pulse while a job's last beat waits in the skid register and the next job is held
    if (take && model_skid && model_skid_job_end && (model_active || model_queued))
      window_pulses++;

    // Next state
    if (skid_load) begin
      model_skid_needs_row = needs_row;
      model_skid_row = row;
      model_skid_job_end = job_end;
    end
    model_skid = model_skid ? !advance : skid_load;
    model_written = (model_written & ~freed) | (pipe_valid[STAGE5_DELAY-1] ? 4'(1 << pipe_row[STAGE5_DELAY-1]) : 4'd0);
    model_reserved = (model_reserved & ~freed) | ((advance && needs_row) ? 4'(1 << row) : 4'd0);
    pipe_valid = {pipe_valid[STAGE5_DELAY-2:0], advance && needs_row};
    pipe_row = {pipe_row[STAGE5_DELAY-2:0], row};
    if (output_load)
      model_read = (model_read + 1) % 16;
    model_output = output_load || (model_output && !acc_ready);

    was_active = model_active;
    was_queued = model_queued;
    model_active = (was_active && !job_end) || was_queued;
    model_queued = take || (was_queued && was_active && !job_end);
    if (taken)
      model_beat++;
    if (job_end && !was_queued)
      model_current = null;
    if (start) begin
      model_current = model_next;
      model_beat = 0;
    end
    if (take)
      model_next = plan.pop_front();
  endfunction

  // Stimulus for the next cycle

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic void drive_bus_noise();
    job_valid <= 1'b0;
    job_offset <= 13'($urandom);
    job_count <= 30'($urandom);
    job_groups <= 14'($urandom);
    job_parity <= 1'($urandom);
  endfunction

  function automatic void drive_reset_cycle();
    rst_n <= 1'b0;
    op_valid <= 1'($urandom);
    op_data <= {$urandom, $urandom, $urandom, $urandom};
    acc_ready <= 1'($urandom);
    drive_bus_noise();
  endfunction

  function automatic void drive_cycle();
    rst_n <= 1'b1;

    // A pulse may come whenever the tile holds fewer than two jobs, counting every pulsed job
    // whose last beat has not been taken
    if (tile_reset_n && plan.size() > 0 && stream.size() < 2 && chance(pulse_percent)) begin
      job_valid <= 1'b1;
      job_offset <= 13'(plan[0].offset);
      job_count <= 30'(plan[0].count);
      job_groups <= 14'(plan[0].groups);
      job_parity <= plan[0].parity;
      stream.push_back(plan[0]);
    end else begin
      drive_bus_noise();
    end

    // Beats of pulsed jobs, held until taken; noise without valid
    if (!beat_offered && stream.size() > 0 && !chance(operand_gap_percent))
      beat_offered = 1;
    if (beat_offered) begin
      op_valid <= 1'b1;
      op_data <= stream[0].beat_data(stream_beat);
    end else begin
      op_valid <= 1'b0;
      op_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    acc_ready <= !acc_ready_hold && chance(acc_ready_percent);
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_edge();
    tile_reset_n = rst_n;
    if (!rst_n) begin
      low_edges++;
      if (low_edges >= 2)
        checking = 1;
    end else begin
      low_edges = 0;
    end
    if (error_count >= MAX_ERRORS)
      stop_run("too many errors");
    if (work_outstanding() && cycle - last_progress > WATCHDOG_CYCLES)
      stop_run($sformatf("watchdog: no transfer for %0d cycles with work outstanding", WATCHDOG_CYCLES));
    if (cycle > RUN_LIMIT_CYCLES)
      stop_run("run exceeded its cycle limit");

    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      reset_count++;
      plan.delete();
      stream.delete();
      stream_beat = 0;
      beat_offered = 0;
      expected_words.delete();
    end
    if (reset_left > 0) begin
      reset_left--;
      drive_reset_cycle();
      last_progress = cycle;
    end else begin
      drive_cycle();
    end
  end

  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    int seen;
    seen = reset_count;
    reset_request = length;
    while (reset_count == seen)
      @(posedge clk);
    while (reset_left > 0)
      @(posedge clk);
    // The tile leaves reset one edge after rst_n rises
    wait_cycles(2);
  endtask

  task automatic wait_idle();
    while (work_outstanding())
      @(posedge clk);
  endtask

  function automatic void set_traffic(int operand_gap, int ready, int pulse);
    operand_gap_percent = operand_gap;
    acc_ready_percent = ready;
    pulse_percent = pulse;
  endfunction

  // A job goes on the plan with its expected words
  function automatic tile_job add_job(int offset, int groups, int count, int known = 0);
    tile_job job;
    job = new(offset, groups, count, $urandom_range(1, 0), data_style_t'($urandom_range(int'(STYLE_COUNT) - 1, 0)),
              known);
    if ($urandom_range(3, 0) == 0) begin
      int i;
      i = $urandom_range(job.known - 1, 0);
      if ($urandom_range(1, 0) != 0)
        job.activation[job.position(i, $urandom_range(3, 0), $urandom_range(7, 0))] = ($urandom_range(1, 0) != 0) ? 8'h7F : 8'hFF;
      else
        job.weight[job.position(i, $urandom_range(3, 0), $urandom_range(7, 0))] = ($urandom_range(1, 0) != 0) ? 8'h7F : 8'hFF;
    end
    job.append_words(expected_words);
    plan.push_back(job);
    return job;
  endfunction

  function automatic tile_job random_job(int max_groups, int max_count);
    int groups;
    int offset;
    int count;
    groups = $urandom_range(max_groups, 1);
    offset = $urandom_range(groups - 1, 0);
    count = $urandom_range(max_count, 1);
    return add_job(offset, groups, count);
  endfunction

  // Runs

  // Random shapes, pulse timing, operand gaps and drain back-pressure
  task automatic run_random();
    longint end_cycle;

    // Blocks of 2^n + 3 k-groups, entered at the start and after a block end, so that every bit of
    // the block counter is set at a decrement three k-groups before the block ends
    for (int n = 2; n < 13; n++) begin
      void'(add_job(MAX_GROUPS - (1 << n) - 3, MAX_GROUPS, 6));
      void'(add_job((1 << n) + 2, (1 << n) + 3, 8));
      while (plan.size() > 1)
        @(posedge clk);
    end

    end_cycle = cycle + 12000;
    while (cycle < end_cycle) begin
      case ($urandom_range(9, 0))
        0, 1, 2, 3: void'(random_job(4, 12));
        4, 5: void'(random_job(12, 40));
        6: void'(random_job(MAX_GROUPS, 20));
        7: void'(add_job(MAX_GROUPS - $urandom_range(3, 1), MAX_GROUPS, $urandom_range(9, 1)));
        8: void'(add_job(0, 1, $urandom_range(6, 1)));
        default: void'(random_job(64, 90));
      endcase
      if ($urandom_range(4, 0) == 0)
        set_traffic($urandom_range(50, 0), $urandom_range(100, 20), $urandom_range(100, 5));
      if ($urandom_range(7, 0) == 0) begin
        acc_ready_hold = 1;
        wait_cycles($urandom_range(80, 5));
        acc_ready_hold = 0;
      end
      while (plan.size() > 1)
        @(posedge clk);
      if ($urandom_range(5, 0) == 0)
        wait_cycles($urandom_range(60, 1));
    end
  endtask

  // Short partials against a stalling drain, so beats wait for rows that still hold words
  task automatic run_drain();
    set_traffic(0, 60, 100);
    repeat (120) begin
      void'(random_job(3, 10));
      if ($urandom_range(3, 0) == 0)
        set_traffic($urandom_range(10, 0), $urandom_range(90, 30), 100);
      while (plan.size() > 1)
        @(posedge clk);
    end
  endtask

  // Jobs queued back to back with partials of 5 or more k-groups, then of 4 with a preamble
  // between them: the operand port takes a beat in every cycle
  task automatic run_stream();
    longint beats;
    set_traffic(0, 100, 100);
    beats = 0;
    for (int i = 0; i < 12; i++) begin
      tile_job job;
      int groups;
      groups = $urandom_range(24, 5);
      job = add_job(0, groups, groups * $urandom_range(3, 1));
      beats += job.beats;
    end
    for (int i = 0; i < 4; i++) begin
      tile_job job;
      job = add_job(0, 4, 4);
      beats += job.beats;
    end
    first_handshake = -1;
    handshakes = 0;
    stall_cycles = 0;
    wait_idle();
    $display("stream: %0d beats in %0d cycles", handshakes, last_handshake - first_handshake + 1);
    if (handshakes != beats || last_handshake - first_handshake + 1 != beats)
      fail($sformatf("stream: %0d beats of %0d taken in %0d cycles", handshakes, beats,
                     last_handshake - first_handshake + 1));
    if (stall_cycles != 0)
      fail($sformatf("stream: a beat waited for a drain row in %0d cycles", stall_cycles));
  endtask

  // Short jobs whose last beat often waits for its drain row, with pulses at random points of
  // that wait and of the cycles around it
  task automatic run_port_hold();
    repeat (80) begin
      set_traffic($urandom_range(10, 0), $urandom_range(70, 10), $urandom_range(100, 10));
      void'(random_job(3, 4));
      if ($urandom_range(5, 0) == 0) begin
        acc_ready_hold = 1;
        wait_cycles($urandom_range(30, 2));
        acc_ready_hold = 0;
      end
      while (plan.size() > 1)
        @(posedge clk);
    end
  endtask

  // Resets of the minimum length at random points in mid-traffic
  task automatic run_reset();
    for (int scenario = 0; scenario < 12; scenario++) begin
      set_traffic($urandom_range(30, 0), $urandom_range(100, 20), $urandom_range(100, 20));
      repeat ($urandom_range(4, 1))
        void'(random_job(6, 16));
      wait_cycles($urandom_range(120, 1));
      apply_reset(RESET_CYCLES);
      set_traffic(0, 100, 100);
      void'(random_job(3, 6));
      wait_idle();
    end

    // Jobs of 2^n + 2 k-groups, abandoned by reset after their first two partials, so that every
    // bit of the job counters is used
    for (int n = 4; n < 30; n++) begin
      set_traffic(0, 100, 100);
      void'(add_job(0, 3, (1 << n) + 2, 6));
      wait_idle();
      apply_reset(RESET_CYCLES);
    end
  endtask

  initial begin
    string test;
    int seed;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_data = '0;
    acc_ready = 1'b0;
    job_valid = 1'b0;
    job_offset = '0;
    job_count = '0;
    job_groups = '0;
    job_parity = 1'b0;
    cycle = 0;
    error_count = 0;
    last_progress = 0;
    reset_left = 0;
    reset_request = 0;
    reset_count = 0;
    low_edges = 0;
    tile_reset_n = 0;
    checking = 0;
    stream_beat = 0;
    beat_offered = 0;
    words_checked = 0;
    acc_ready_hold = 0;
    first_handshake = -1;
    last_handshake = -1;
    handshakes = 0;
    stall_cycles = 0;
    drain_stall_beats = 0;
    window_pulses = 0;
    clear_model();

    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    build_product_table();
    set_traffic(0, 100, 100);
    $display("mme_tile_tb: test %s, seed %0d, clock %0.3f ns", test, seed, period_ns);

    apply_reset(RESET_CYCLES);
    case (test)
      "random": run_random();
      "drain": run_drain();
      "stream": run_stream();
      "reset": run_reset();
      "port_hold": run_port_hold();
      default: stop_run($sformatf("unknown test %s", test));
    endcase
    wait_idle();
    wait_cycles(30);
    if (op_ready !== 1'b0 || acc_valid !== 1'b0)
      fail($sformatf("op_ready %b acc_valid %b after the last word", op_ready, acc_valid));
    $display("%0d words checked, %0d cycles in which a beat waited for its drain row", words_checked,
             drain_stall_beats);
    $display("%0d job pulses taken while a job's last beat waited in the skid register and the next job was held",
             window_pulses);
    if (test == "port_hold" && window_pulses == 0)
      fail("port_hold: no pulse while a last beat waited in the skid register with the next job held");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
