--- a/tb/boucle_mme_tb.sv
+++ b/tb/boucle_mme_tb.sv
@@ -185,6 +185,23 @@
   int longest_first_stall;
   int longest_steady_stall;
 
+  // Operand pause case
+  job_record pause_job;
+  int pause_tile;
+  longint pause_beat;
+  int pause_cycles;
+  longint pause_start;
+  int pause_stall[TILE_COUNT];
+  int pause_stalls_seen[TILE_COUNT];
+  int pause_longest[TILE_COUNT];
+
+  // One-beat fabric
+  bit one_beat;
+  int served_tile;
+  int last_served_tile;
+  tile_work known_work[TILE_COUNT];
+  longint longest_offer_wait;
+
   // Reports
 
   function automatic void fail(string message);
@@ -637,6 +654,39 @@
     end
   endfunction
 
+  // The other tiles of the paused tile's column must keep within the collector's bound. A tile's
+  // first stall of the job may wait behind a first partial, every later one behind a full buffer.
+  function automatic void check_pause_stalls();
+    for (int t = 0; t < TILE_COUNT; t++) begin
+      tile_stream stream;
+      bit running;
+      int limit;
+      stream = streams[t];
+      running = stream.items.size() > 0 && stream.items[0].job == pause_job && stream.items[0].beat > 0;
+      limit = (pause_stalls_seen[t] == 0) ? FIRST_STALL_LIMIT : STEADY_STALL_LIMIT;
+      if (t != pause_tile && running && op_valid[t] && !op_ready[t]) begin
+        pause_stall[t]++;
+        if (pause_stall[t] > pause_longest[t])
+          pause_longest[t] = pause_stall[t];
+        if (t % 4 == pause_tile % 4 && pause_stall[t] == limit + 1)
+          fail($sformatf("operand pause: tile %0d op_ready low for more than %0d cycles, tile %0d of its column paused from cycle %0d",
+                         t, limit, pause_tile, pause_start));
+      end else if (pause_stall[t] > 0) begin
+        pause_stalls_seen[t]++;
+        pause_stall[t] = 0;
+      end
+    end
+  endfunction
+
+  // One beat on offer at a time
+  function automatic void check_one_beat();
+    if (high_edges >= 2 && $countones(op_valid) > 1)
+      stop_run($sformatf("bench: one-beat fabric offers beats on tiles %h at once", op_valid));
+    for (int t = 0; t < TILE_COUNT; t++)
+      if (op_valid[t] && op_ready[t] && cycle - streams[t].offer_cycle > longest_offer_wait)
+        longest_offer_wait = cycle - streams[t].offer_cycle;
+  endfunction
+
   // Checks at each edge, on the values the engine saw and drove before it
 
   function automatic void check_edge();
@@ -718,6 +768,11 @@
     if (contention_job != null)
       check_stalls();
 
+    if (pause_job != null)
+      check_pause_stalls();
+    if (one_beat)
+      check_one_beat();
+
     // Handshakes
     if (cmd_valid && cmd_ready) begin
       take_command();
@@ -767,9 +822,52 @@
         streams[t].hold = ready_cycle[t] < 0 || cycle < ready_cycle[t] + start_delay[t] - 1;
   endfunction
 
+  // Pause once beat pause_beat has moved
+  function automatic void pace_pause();
+    tile_stream stream;
+    if (pause_job == null)
+      return;
+    stream = streams[pause_tile];
+    if (pause_start < 0 && stream.items.size() > 0 && stream.items[0].job == pause_job
+        && stream.items[0].beat > pause_beat)
+      pause_start = cycle;
+    stream.hold = pause_start >= 0 && cycle < pause_start + pause_cycles;
+  endfunction
+
+  // A tile is taken to hold its next job once op_ready is high in a cycle after the last beat of its
+  // job before has moved, because op_ready stays low while a tile holds no job. The fabric then
+  // offers that job's beats, one tile at a time in turn, and holds each beat until it moves, also
+  // while op_ready is low.
+  function automatic void pace_one_beat();
+    if (!one_beat)
+      return;
+    for (int t = 0; t < TILE_COUNT; t++) begin
+      tile_stream stream;
+      stream = streams[t];
+      if (stream.items.size() == 0 || stream.items[0] != known_work[t])
+        known_work[t] = null;
+      if (known_work[t] == null && stream.items.size() > 0 && op_ready[t] === 1'b1 && stream.last_beat_cycle < cycle)
+        known_work[t] = stream.items[0];
+    end
+    if (served_tile >= 0 && !streams[served_tile].offered)
+      served_tile = -1;
+    for (int step = 1; step <= TILE_COUNT && served_tile < 0; step++) begin
+      int t;
+      t = (last_served_tile + step) % TILE_COUNT;
+      if (known_work[t] != null)
+        served_tile = t;
+    end
+    if (served_tile >= 0)
+      last_served_tile = served_tile;
+    for (int t = 0; t < TILE_COUNT; t++)
+      streams[t].hold = t != served_tile;
+  endfunction
+
   function automatic void drive_cycle();
     rst_n <= 1'b1;
     pace_contention();
+    pace_pause();
+    pace_one_beat();
 
     if (!command_offered && command_queue.size() > 0 && (first_after_reset || !chance(command_gap_percent))) begin
       command_head = command_queue.pop_front();
@@ -2011,6 +2109,163 @@
     wait_idle();
   endtask
 
+  // Beat of a row in the last k-group of a tile's partial
+  function automatic longint partial_end_beat(job_record job, int tile, int partial, int row);
+    longint first;
+    longint last;
+    first = job.tile_start[tile];
+    last = (first / job.groups + partial + 1) * job.groups - 1;
+    if (last > first + job.tile_count[tile] - 1)
+      last = first + job.tile_count[tile] - 1;
+    return 4 + 4 * (last - first) + row;
+  endfunction
+
+  // One tile's operand stream pauses inside the last k-group of a partial, with every other stream
+  // fed without a gap and results always taken. The other tiles of its column must not wait on that
+  // stream through their collector.
+  task automatic pause_case(int tiles, int blocks, int groups, int tile, int partial, int row, int cycles);
+    job_record job;
+    longint limit;
+    int column_longest;
+    int column_tile;
+    int other_longest;
+    apply_reset();
+    set_traffic(0, 100, 0);
+    send_config(tiles);
+    job = random_job(blocks, groups);
+    submit(job);
+    while (job.active == 0)
+      @(posedge clk);
+    for (int t = 0; t < TILE_COUNT; t++) begin
+      pause_stall[t] = 0;
+      pause_stalls_seen[t] = 0;
+      pause_longest[t] = 0;
+    end
+    pause_tile = tile;
+    pause_beat = partial_end_beat(job, tile, partial, row);
+    pause_cycles = cycles;
+    pause_start = -1;
+    pause_job = job;
+
+    // A job of this size ends within a few hundred cycles of the pause
+    limit = cycle + cycles + 1000;
+    while (!job.complete && cycle < limit)
+      @(posedge clk);
+    pause_job = null;
+    streams[tile].hold = 0;
+
+    column_longest = 0;
+    column_tile = -1;
+    other_longest = 0;
+    for (int t = 0; t < TILE_COUNT; t++) begin
+      if (t != tile && t % 4 == tile % 4 && pause_longest[t] >= column_longest) begin
+        column_longest = pause_longest[t];
+        column_tile = t;
+      end
+      if (t % 4 != tile % 4 && pause_longest[t] > other_longest)
+        other_longest = pause_longest[t];
+    end
+    $display("operand pause: A = %0d, B = %0d, G = %0d, tile %0d paused %0d cycles after beat %0d (row %0d of partial %0d's last k-group)",
+             tiles, blocks, groups, tile, cycles, pause_beat, row, partial);
+    $display("operand pause: longest op_ready low %0d cycles at tile %0d of the same column (limits %0d first, %0d later), %0d in other columns",
+             column_longest, column_tile, FIRST_STALL_LIMIT, STEADY_STALL_LIMIT, other_longest);
+    if (job.complete) begin
+      $display("operand pause: job done %0d cycles after its JOB was taken", job.complete_cycle - job.accept_cycle);
+    end else begin
+      fail($sformatf("operand pause: job tag %0d not complete by the time-out, %0d of %0d result beats seen", job.tag,
+                     job.beats_seen, 4 * job.blocks));
+      apply_reset();
+    end
+  endtask
+
+  // A, B, G, the paused tile, its partial, the row of that partial's last k-group after which the
+  // stream pauses, and the pause. Collector 0 serves tiles 0 and 4 at A = 5, and 0, 4 and 8 at A = 9.
+  task automatic run_operand_pause();
+    int cases[5][7] = '{
+      '{5, 10, 2, 0, 0, 0, 100},
+      '{5, 10, 2, 0, 0, 0, 1500},
+      '{5, 20, 1, 0, 2, 0, 400},
+      '{9, 18, 2, 4, 0, 2, 400},
+      '{9, 12, 3, 4, 0, 1, 400}};
+    foreach (cases[i])
+      pause_case(cases[i][0], cases[i][1], cases[i][2], cases[i][3], cases[i][4], cases[i][5], cases[i][6]);
+  endtask
+
+  // One job list through the one-beat fabric, given as A and then B and G of up to four jobs
+  task automatic one_beat_list(int shape[9]);
+    job_record list_jobs[$];
+    longint start;
+    longint limit;
+    longint beats;
+    int done;
+    string shapes;
+    apply_reset();
+    set_traffic(0, 100, 0);
+    for (int t = 0; t < TILE_COUNT; t++)
+      known_work[t] = null;
+    served_tile = -1;
+    last_served_tile = TILE_COUNT - 1;
+    longest_offer_wait = 0;
+    one_beat = 1;
+    send_config(shape[0]);
+    beats = 0;
+    shapes = "";
+    for (int j = 1; j < 9; j += 2) begin
+      if (shape[j] > 0) begin
+        job_record job;
+        longint iterations;
+        job = random_job(shape[j], shape[j + 1]);
+        list_jobs.push_back(job);
+        submit(job);
+        iterations = longint'(shape[j]) * shape[j + 1];
+        beats += 4 * iterations + 4 * ((iterations < shape[0]) ? iterations : shape[0]);
+        shapes = {shapes, $sformatf(" (%0d, %0d)", shape[j], shape[j + 1])};
+      end
+    end
+    start = cycle;
+
+    // One beat a cycle at best, so the time-out allows two cycles a beat and each job's admission
+    limit = start + 2 * beats + 100 * list_jobs.size();
+    while (work_outstanding() && cycle < limit)
+      @(posedge clk);
+    one_beat = 0;
+    for (int t = 0; t < TILE_COUNT; t++) begin
+      streams[t].hold = 0;
+      if (streams[t].offered && cycle - streams[t].offer_cycle > longest_offer_wait)
+        longest_offer_wait = cycle - streams[t].offer_cycle;
+    end
+
+    done = 0;
+    foreach (list_jobs[i])
+      if (list_jobs[i].complete)
+        done++;
+    $display("one-beat fabric: A = %0d, jobs%s, %0d beats, %0d of %0d jobs done in %0d cycles (time-out %0d), longest wait of a beat %0d cycles",
+             shape[0], shapes, beats, done, list_jobs.size(), cycle - start, limit - start, longest_offer_wait);
+    if (done != list_jobs.size()) begin
+      string held;
+      held = "";
+      for (int t = 0; t < TILE_COUNT; t++)
+        if (streams[t].offered)
+          held = {held, $sformatf(" tile %0d for %0d cycles,", t, cycle - streams[t].offer_cycle)};
+      fail($sformatf("one-beat fabric: A = %0d, jobs%s: %0d of %0d jobs done by the time-out, %0d cycles after the JOBs were queued, beat held on%s op_ready %h",
+                     shape[0], shapes, done, list_jobs.size(), cycle - start, held, op_ready));
+      apply_reset();
+    end
+  endtask
+
+  // Job lists that hang an engine whose drain buffer offers word 0 before row 3 is reserved. A list
+  // with A above the tile count is left out.
+  task automatic run_one_beat_fabric();
+    int lists[4][9] = '{
+      '{16, 40, 3, 30, 3, 40, 2, 0, 0},
+      '{16, 31, 3, 45, 3, 36, 1, 0, 0},
+      '{10, 11, 2, 23, 3, 33, 3, 30, 1},
+      '{10, 34, 3, 29, 1, 23, 1, 38, 1}};
+    foreach (lists[i])
+      if (lists[i][0] <= TILE_COUNT)
+        one_beat_list(lists[i]);
+  endtask
+
   initial begin
     string test;
     int seed;
@@ -2052,6 +2307,9 @@
     for (int t = 0; t < TILE_COUNT; t++)
       streams[t] = new();
 
+    pause_job = null;
+    one_beat = 0;
+
     if (!$value$plusargs("test=%s", test))
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -2072,6 +2330,8 @@
       "commands": run_commands();
       "reset": run_reset();
       "fixup": run_fixup();
+      "operand_pause": run_operand_pause();
+      "one_beat_fabric": run_one_beat_fabric();
       "out_of_order": run_out_of_order();
       "skip_tiles": run_skip_tiles();
       "contention": run_contention();
@@ -2091,6 +2351,16 @@
   end
 
   task automatic finish_run();
+    // The bench may have no more than twelve runs, so +operand_pause and +one_beat_fabric add their
+    // cases to another run, after its own
+    if ($test$plusargs("operand_pause")) begin
+      wait_idle();
+      run_operand_pause();
+    end
+    if ($test$plusargs("one_beat_fabric")) begin
+      wait_idle();
+      run_one_beat_fabric();
+    end
     wait_idle();
     // Stray beats or a late ready show up in these cycles
     wait_cycles(40);
