--- a/tb/boucle_mme_tb.sv
+++ b/tb/boucle_mme_tb.sv
@@ -96,6 +96,7 @@
   command_item command_queue[$];
   command_item command_head;
   bit command_offered;
+  longint command_offer_cycle;
   longint command_taken_cycle;
   longint quick_leave_cycle;
 
@@ -107,6 +108,7 @@
   int job_index;
   bit [7:0] next_tag;
   bit error_expected;
+  bit error_next;
   longint error_cycle;
   longint admission_to_beat;
 
@@ -122,6 +124,33 @@
   int result_ready_percent;
   int command_gap_percent;
 
+  // Bench decode of a packet when it is taken
+  typedef enum int {
+    PACKET_NOP,
+    PACKET_CONFIG,
+    PACKET_JOB,
+    PACKET_CLEAR,
+    PACKET_ILLEGAL
+  } packet_kind_t;
+
+  // CLEAR cases met, over every reset of the run
+  packet_kind_t last_kind;
+  int clears_taken;
+  int clears_with_error;
+  int clears_without_error;
+  int clears_behind_config;
+  int clears_behind_job;
+  int clears_in_flight;
+  int clears_after_reset;
+  int clears_after_illegal;
+  int illegals_after_clear;
+
+  // Command offer in the first two cycles of the next reset, in place of noise, held until taken
+  bit reset_offer_set;
+  bit reset_offer_valid;
+  bit [63:0] reset_offer_data;
+  int reset_offer_edge;
+
   // Collector order and tile stalls of the contention job
   job_record contention_job;
   bit contention_ready;
@@ -180,13 +209,17 @@
     command_head = null;
     held_job = null;
     command_offered = 0;
+    command_offer_cycle = -10;
     command_taken_cycle = -10;
     quick_leave_cycle = -10;
+    last_kind = PACKET_NOP;
     for (int t = 0; t < TILE_COUNT; t++)
       streams[t].clear();
     active_tiles = TILE_COUNT;
     job_index = 0;
     error_expected = 0;
+    error_next = 0;
+    error_cycle = -1;
     result_in_block = 0;
     result_stalled = 0;
     contention_job = null;
@@ -235,11 +268,82 @@
 
   // Handshakes
 
-  function automatic void take_command();
-    bit [3:0] opcode;
+  function automatic packet_kind_t packet_kind(bit [63:0] data);
     int tiles;
     int blocks;
     int groups;
+    tiles = int'(data[4:0]);
+    blocks = int'(data[15:0]);
+    groups = int'(data[29:16]);
+    case (data[63:60])
+      4'd0: return PACKET_NOP;
+      4'd1: return (tiles >= 1 && tiles <= TILE_COUNT) ? PACKET_CONFIG : PACKET_ILLEGAL;
+      4'd2: return (blocks >= 1 && groups >= 1 && groups <= MAX_GROUPS) ? PACKET_JOB : PACKET_ILLEGAL;
+      4'd3: return PACKET_CLEAR;
+      default: return PACKET_ILLEGAL;
+    endcase
+  endfunction
+
+  // A CLEAR offered by the time the CONFIG or JOB ahead of it was taken is taken at the first edge
+  // with cmd_ready high, so its handshake gives the edge after the one where that packet left. A
+  // JOB may also wait for the previous job's split, so its edge is checked only when the last beat
+  // it waits for comes more than the split limit after that job's admission.
+  function automatic bit check_clear_behind();
+    job_record gate;
+    job_record previous;
+    string name;
+    if (last_kind != PACKET_CONFIG && last_kind != PACKET_JOB)
+      return 0;
+    if (command_offer_cycle > command_taken_cycle)
+      return 0;
+    gate = null;
+    foreach (gate_jobs[i])
+      if (gate == null || gate_jobs[i].complete_cycle > gate.complete_cycle)
+        gate = gate_jobs[i];
+    if (gate == null)
+      return 0;
+    name = (last_kind == PACKET_CONFIG) ? "CONFIG" : "JOB";
+    if (last_kind == PACKET_JOB) begin
+      previous = jobs[gate.index + 1];
+      if (gate.complete_cycle <= previous.admit_cycle + SPLIT_LIMIT)
+        return 0;
+    end
+    if (cycle != gate.complete_cycle + 2)
+      fail($sformatf("clear: the %s waiting for job tag %0d left at edge %0d, expected %0d, the edge after that job's last result beat (the CLEAR behind it, offered since edge %0d, was taken at edge %0d)",
+                     name, gate.tag, cycle - 1, gate.complete_cycle + 1, command_offer_cycle, cycle));
+    else
+      $display("clear: the %s waiting for job tag %0d left at edge %0d and the CLEAR behind it was taken at edge %0d, after the last result beat at edge %0d",
+               name, gate.tag, cycle - 1, cycle, gate.complete_cycle);
+    return 1;
+  endfunction
+
+  // Which rows of the interface's CLEAR table a packet taken now meets
+  function automatic void count_clear_case(packet_kind_t kind);
+    bit behind;
+    if (kind == PACKET_ILLEGAL && last_kind == PACKET_CLEAR && cycle == command_taken_cycle + 2)
+      illegals_after_clear++;
+    if (kind != PACKET_CLEAR)
+      return;
+    clears_taken++;
+    if (error_expected)
+      clears_with_error++;
+    else
+      clears_without_error++;
+    behind = check_clear_behind();
+    if (error_expected && behind && last_kind == PACKET_CONFIG)
+      clears_behind_config++;
+    if (error_expected && behind && last_kind == PACKET_JOB)
+      clears_behind_job++;
+    if (job_in_flight(cycle))
+      clears_in_flight++;
+    if (high_edges == 2)
+      clears_after_reset++;
+    if (last_kind == PACKET_ILLEGAL && cycle == command_taken_cycle + 2)
+      clears_after_illegal++;
+  endfunction
+
+  function automatic void take_command();
+    packet_kind_t kind;
     command_item item;
     item = command_head;
     if (!command_offered || item == null)
@@ -247,34 +351,41 @@
     foreach (gate_jobs[i])
       if (!gate_jobs[i].done_before(cycle))
         fail($sformatf("packet %h taken while the register had to hold the previous packet for job tag %0d", item.data, gate_jobs[i].tag));
+    kind = packet_kind(item.data);
+    count_clear_case(kind);
+    last_kind = kind;
     command_taken_cycle = cycle;
     command_offered = 0;
     command_head = null;
     gate_jobs.delete();
-    opcode = item.data[63:60];
-    tiles = int'(item.data[4:0]);
-    blocks = int'(item.data[15:0]);
-    groups = int'(item.data[29:16]);
-    if (opcode == 4'd0) begin
-      quick_leave_cycle = cycle;
-    end else if (opcode == 4'd1 && tiles >= 1 && tiles <= TILE_COUNT) begin
-      foreach (jobs[i])
-        if (jobs[i].accepted && !jobs[i].complete)
-          gate_jobs.push_back(jobs[i]);
-    end else if (opcode == 4'd2 && blocks >= 1 && groups >= 1 && groups <= MAX_GROUPS) begin
-      item.job.accepted = 1;
-      item.job.accept_cycle = cycle;
-      item.job.admit_cycle = -1;
-      held_job = item.job;
-      if (item.job.same_parity_before != null && !item.job.same_parity_before.complete)
-        gate_jobs.push_back(item.job.same_parity_before);
-    end else begin
-      quick_leave_cycle = cycle;
-      if (!error_expected) begin
-        error_expected = 1;
-        error_cycle = cycle;
+    case (kind)
+      PACKET_CONFIG: begin
+        foreach (jobs[i])
+          if (jobs[i].accepted && !jobs[i].complete)
+            gate_jobs.push_back(jobs[i]);
+      end
+      PACKET_JOB: begin
+        item.job.accepted = 1;
+        item.job.accept_cycle = cycle;
+        item.job.admit_cycle = -1;
+        held_job = item.job;
+        if (item.job.same_parity_before != null && !item.job.same_parity_before.complete)
+          gate_jobs.push_back(item.job.same_parity_before);
+      end
+      // CLEAR and illegal packets leave at the next edge and change the flag there
+      PACKET_CLEAR: begin
+        quick_leave_cycle = cycle;
+        error_next = 0;
+        error_cycle = cycle + 2;
+      end
+      PACKET_ILLEGAL: begin
+        quick_leave_cycle = cycle;
+        error_next = 1;
+        error_cycle = cycle + 2;
       end
-    end
+      default:
+        quick_leave_cycle = cycle;
+    endcase
   endfunction
 
   function automatic void take_operand(int t);
@@ -354,6 +465,7 @@
     if (res_data !== job.expected[4 * block + row])
       fail($sformatf("tag %0d block %0d row %0d: expected %h, seen %h",
                      res_job, block, row, job.expected[4 * block + row], res_data));
+    job.beat_cycle[4 * block + row] = cycle;
     job.beats_seen++;
     last_expected = job.beats_seen == 4 * job.blocks;
     if (res_last !== last_expected)
@@ -463,11 +575,12 @@
 
   function automatic void check_edge();
     bit expected_busy;
-    bit expected_error;
 
     if (!rst_n) begin
       low_edges++;
       high_edges = 0;
+      if (reset_offer_set && reset_offer_edge == 0 && low_edges <= 2 && cmd_valid && cmd_ready)
+        reset_offer_edge = low_edges;
       if (low_edges >= 3) begin
         if (cmd_ready !== 1'b0)
           fail("cmd_ready not low from the third cycle of reset");
@@ -503,7 +616,7 @@
       if (command_taken_cycle == cycle - 1 && cmd_ready !== 1'b0)
         fail("cmd_ready high in the cycle after a packet was taken");
       if (quick_leave_cycle == cycle - 2 && cmd_ready !== 1'b1)
-        fail("NOP or illegal packet still held at the second edge after it was taken");
+        fail("NOP, CLEAR or illegal packet still held at the second edge after it was taken");
       // A JOB leaves the register when it is admitted, which cmd_ready shows an edge later
       if (held_job != null && cmd_ready === 1'b1) begin
         held_job.admit_cycle = cycle - 1;
@@ -514,9 +627,12 @@
         fail($sformatf("busy %b, expected %b (cmd_ready %b, job in flight %b)", busy, expected_busy, cmd_ready,
                        job_in_flight(cycle)));
     end
-    expected_error = error_expected && cycle >= error_cycle + 2;
-    if (cmd_error !== expected_error)
-      fail($sformatf("cmd_error %b, expected %b", cmd_error, expected_error));
+    if (error_cycle >= 0 && cycle >= error_cycle) begin
+      error_expected = error_next;
+      error_cycle = -1;
+    end
+    if (cmd_error !== error_expected)
+      fail($sformatf("cmd_error %b, expected %b", cmd_error, error_expected));
 
     // A tile with no beats owed holds no job
     for (int t = 0; t < TILE_COUNT; t++)
@@ -570,6 +686,10 @@
     op_valid <= TILE_COUNT'($urandom);
     op_data <= noise;
     res_ready <= 1'($urandom);
+    if (reset_offer_set && low_edges < 2) begin
+      cmd_valid <= reset_offer_valid && reset_offer_edge == 0;
+      cmd_data <= reset_offer_data;
+    end
   endfunction
 
   // Each tile of the contention job takes its first beat start_delay cycles after op_ready first rises
@@ -587,6 +707,7 @@
       command_head = command_queue.pop_front();
       offer_command(command_head);
       command_offered = 1;
+      command_offer_cycle = cycle;
       cmd_data <= command_head.data;
     end else if (!command_offered) begin
       cmd_data <= {$urandom, $urandom};
@@ -676,6 +797,10 @@
     push_command(nop_word());
   endfunction
 
+  function automatic void send_clear();
+    push_command(clear_word());
+  endfunction
+
   function automatic void submit(job_record job);
     job.compute_expected();
     job.tag = next_tag;
@@ -829,8 +954,12 @@
       if (choice < 10) begin
         tiles = $urandom_range(TILE_COUNT, 1);
         send_config(tiles);
-      end else if (choice < 15) begin
+      end else if (choice < 13) begin
         send_nop();
+      end else if (choice < 14) begin
+        send_clear();
+      end else if (choice < 15) begin
+        push_command(unknown_word());
       end else begin
         int groups;
         int blocks;
@@ -1092,7 +1221,7 @@
     wait_idle();
 
     illegal[0] = nop_word();
-    illegal[0][63:60] = 4'd3;
+    illegal[0][63:60] = 4'd4;
     illegal[1] = nop_word();
     illegal[1][63:60] = 4'd15;
     illegal[2] = nop_word();
@@ -1118,6 +1247,139 @@
       push_command(illegal[(i + 1) % 12]);
       wait_idle();
     end
+
+    run_clear_cases();
+  endtask
+
+  // CLEAR in each case of the interface's table. The edge model of cmd_error in check_edge gives
+  // the exact cycle of every fall and rise, and these counts show that each case was met.
+  task automatic run_clear_cases();
+    bit [63:0] word;
+    int after_illegal;
+    int after_clear;
+    apply_reset();
+    set_traffic(5, 90, 0);
+
+    // With cmd_error low, idle and while a job runs
+    send_clear();
+    wait_idle();
+    submit(random_job(4, 6));
+    send_clear();
+    send_clear();
+    wait_idle();
+
+    // Each opcode 4 to 15 sets the flag, the CLEAR right behind it clears it, and the next one
+    // right behind that CLEAR sets it again
+    after_illegal = clears_after_illegal;
+    after_clear = illegals_after_clear;
+    for (int opcode = 4; opcode < 16; opcode++) begin
+      word = nop_word();
+      word[63:60] = 4'(opcode);
+      push_command(word);
+      send_clear();
+    end
+    wait_idle();
+    if (clears_after_illegal - after_illegal != 12 || illegals_after_clear - after_clear != 11)
+      fail("clear: the opcodes 4 to 15 did not alternate with CLEARs at the shortest spacing");
+
+    // Reserved bits that would read as an illegal CONFIG and JOB, as none, and as a legal CONFIG of
+    // A = 3 and JOB of B = 3, G = 2. A stays 16 for the job behind them and no other job starts.
+    push_command(unknown_word());
+    push_command(64'h3FFF_FFFF_FFFF_FFFF);
+    push_command(unknown_word());
+    push_command(64'h3000_0000_0000_0000);
+    word = job_word(3, 2, next_tag);
+    word[63:60] = 4'd3;
+    word[4:0] = 5'd3;
+    push_command(word);
+    submit(random_job(3, 11));
+    wait_idle();
+
+    // Behind a CONFIG that waits for a job in flight, with the flag set before the job. The CLEAR is
+    // offered as the CONFIG is taken, which check_clear_behind needs.
+    push_command(unknown_word());
+    submit(random_job(6, 20));
+    send_config(5);
+    send_clear();
+    submit(random_job(5, 9));
+    wait_idle();
+
+    // Behind a JOB that waits for the job two admissions back. The first job runs long enough that
+    // its last beat comes well after the middle job's split has finished.
+    push_command(config_word(0));
+    send_config(TILE_COUNT);
+    submit(random_job(6, 20));
+    submit(random_job(2, 5));
+    submit(random_job(4, 9));
+    send_clear();
+    wait_idle();
+
+    compare_clear_timing();
+
+    $display("clear: %0d taken, %0d with cmd_error high and %0d low, %0d behind a waiting CONFIG and %0d behind a waiting JOB",
+             clears_taken, clears_with_error, clears_without_error, clears_behind_config, clears_behind_job);
+    $display("clear: %0d with a job in flight, %0d right behind an illegal packet, %0d illegal packets right behind a CLEAR",
+             clears_in_flight, clears_after_illegal, illegals_after_clear);
+    if (clears_with_error == 0 || clears_without_error == 0)
+      fail("clear: no CLEAR taken with cmd_error high, or none with it low");
+    if (clears_behind_config == 0)
+      fail("clear: no CLEAR with cmd_error high was offered behind a waiting CONFIG in time to check its leave edge");
+    if (clears_behind_job == 0)
+      fail("clear: no CLEAR with cmd_error high was offered behind a JOB that waited only for the job two admissions back");
+    if (clears_in_flight == 0)
+      fail("clear: no CLEAR taken with a job in flight");
+  endtask
+
+  // Jobs in flight return every beat in the same cycle with a CLEAR as with a NOP in its place:
+  // once between JOBs, and once with no packet behind it while the results stream
+  task automatic compare_clear_timing();
+    job_record first[2];
+    job_record second[2];
+    job_record third[2];
+    job_record job;
+    job_record other;
+    longint base[2];
+    int beats;
+    set_traffic(0, 100, 0);
+    for (int variant = 0; variant < 2; variant++) begin
+      apply_reset();
+      if (variant == 0) begin
+        first[0] = random_job(8, 24);
+        second[0] = random_job(3, 4);
+        third[0] = random_job(5, 6);
+      end else begin
+        first[1] = first[0].copy();
+        second[1] = second[0].copy();
+        third[1] = third[0].copy();
+      end
+      submit(first[variant]);
+      submit(second[variant]);
+      push_command(unknown_word());
+      push_command((variant == 0) ? nop_word() : clear_word());
+      submit(third[variant]);
+      while (third[variant].beats_seen == 0)
+        @(posedge clk);
+      push_command(unknown_word());
+      push_command((variant == 0) ? nop_word() : clear_word());
+      wait_idle();
+      base[variant] = first[variant].accept_cycle;
+    end
+
+    beats = 0;
+    for (int j = 0; j < 3; j++) begin
+      job = (j == 0) ? first[0] : (j == 1) ? second[0] : third[0];
+      other = (j == 0) ? first[1] : (j == 1) ? second[1] : third[1];
+      if (other.accept_cycle - base[1] != job.accept_cycle - base[0])
+        fail($sformatf("clear timing: JOB %0d taken at cycle +%0d with a CLEAR, +%0d with a NOP", j,
+                       other.accept_cycle - base[1], job.accept_cycle - base[0]));
+      foreach (job.beat_cycle[i]) begin
+        if (other.beat_cycle[i] - base[1] != job.beat_cycle[i] - base[0])
+          fail($sformatf("clear timing: job %0d block %0d row %0d at cycle +%0d with a CLEAR, +%0d with a NOP", j,
+                         i / 4, i % 4, other.beat_cycle[i] - base[1], job.beat_cycle[i] - base[0]));
+        beats++;
+      end
+    end
+    $display("clear timing: %0d result beats of 3 jobs in the same cycles with a CLEAR as with a NOP", beats);
   endtask
 
   // Reset at the minimum length from states in mid-traffic, then an access on every stream at once
@@ -1184,6 +1446,93 @@
     end
 
     run_reset_sweep();
+    run_reset_clear();
+    run_reset_clear_low();
+  endtask
+
+  // A CLEAR offered in the first cycle with rst_n low, to an empty register, is taken at the first
+  // low edge and may be lost. The run compares a reset that takes it with one that is offered
+  // nothing in its first two cycles. The flag set before either reset must be low from the third
+  // low cycle, and an illegal packet and two jobs after the reset must keep the same cycles.
+  task automatic run_reset_clear_low();
+    bit [63:0] illegal;
+    job_record first[2];
+    job_record second[2];
+    job_record job;
+    job_record other;
+    longint base[2];
+    int beats;
+    set_traffic(0, 100, 0);
+    illegal = unknown_word();
+    for (int variant = 0; variant < 2; variant++) begin
+      push_command(illegal);
+      wait_idle();
+      wait_cycles(4);
+      if (cmd_error !== 1'b1)
+        fail("reset: cmd_error low after an illegal packet, before the reset");
+      if (variant == 0) begin
+        first[0] = random_job(5, 7);
+        second[0] = random_job(3, 4);
+      end else begin
+        first[1] = first[0].copy();
+        second[1] = second[0].copy();
+      end
+      reset_offer_set = 1;
+      reset_offer_valid = variant == 1;
+      reset_offer_data = clear_word();
+      reset_offer_edge = 0;
+      begin_reset(RESET_CYCLES);
+      base[variant] = cycle;
+      push_command(illegal);
+      submit(first[variant]);
+      submit(second[variant]);
+      wait_reset_end();
+      reset_offer_set = 0;
+      wait_idle();
+      if (cmd_error !== 1'b1)
+        fail("reset: cmd_error low after the illegal packet that followed the reset");
+    end
+    if (reset_offer_edge == 0)
+      fail("reset: the CLEAR offered in the first cycle with rst_n low was not taken");
+
+    beats = 0;
+    for (int j = 0; j < 2; j++) begin
+      job = (j == 0) ? first[0] : second[0];
+      other = (j == 0) ? first[1] : second[1];
+      if (other.accept_cycle - base[1] != job.accept_cycle - base[0])
+        fail($sformatf("reset clear: JOB %0d taken at cycle +%0d after a CLEAR with rst_n low, +%0d without", j,
+                       other.accept_cycle - base[1], job.accept_cycle - base[0]));
+      foreach (job.beat_cycle[i]) begin
+        if (other.beat_cycle[i] - base[1] != job.beat_cycle[i] - base[0])
+          fail($sformatf("reset clear: job %0d block %0d row %0d at cycle +%0d after a CLEAR with rst_n low, +%0d without",
+                         j, i / 4, i % 4, other.beat_cycle[i] - base[1], job.beat_cycle[i] - base[0]));
+        beats++;
+      end
+    end
+    $display("reset clear: CLEAR taken at low edge %0d, %0d result beats of 2 jobs in the same cycles as after a reset without it",
+             reset_offer_edge, beats);
+  endtask
+
+  // A CLEAR offered in the first cycle after reset is taken at the end of the second. The flag was
+  // set before the reset, and an illegal packet, a CLEAR and a job follow.
+  task automatic run_reset_clear();
+    int seen;
+    set_traffic(0, 100, 0);
+    push_command(unknown_word());
+    wait_idle();
+    wait_cycles(4);
+    if (cmd_error !== 1'b1)
+      fail("reset: cmd_error low after an illegal packet, before the reset");
+    seen = clears_after_reset;
+    begin_reset(RESET_CYCLES);
+    send_clear();
+    push_command(unknown_word());
+    send_clear();
+    submit(random_job(5, 7));
+    wait_reset_end();
+    wait_idle();
+    if (clears_after_reset != seen + 1)
+      fail("reset: the CLEAR offered in the first cycle after reset was not taken at the end of the second");
   endtask
 
   // One block in two segments and nothing else in flight: last landing to last FP32 beat
@@ -1356,6 +1705,15 @@
     low_edges = 0;
     high_edges = 0;
     first_after_reset = 0;
+    clears_taken = 0;
+    clears_with_error = 0;
+    clears_without_error = 0;
+    clears_behind_config = 0;
+    clears_behind_job = 0;
+    clears_in_flight = 0;
+    clears_after_reset = 0;
+    clears_after_illegal = 0;
+    illegals_after_clear = 0;
     for (int t = 0; t < TILE_COUNT; t++)
       streams[t] = new();
 
@@ -1403,6 +1761,9 @@
     if (admission_to_beat > 0)
       $display("admission to an idle tile's first beat: at most %0d cycles, limit %0d",
                admission_to_beat, SPLIT_LIMIT + JOB_TO_BEAT);
+    if (clears_taken > 0)
+      $display("clear: %0d CLEARs taken, %0d with cmd_error high, %0d with a job in flight, %0d right after reset",
+               clears_taken, clears_with_error, clears_in_flight, clears_after_reset);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
--- a/tb/boucle_mme_tb_pkg.sv
+++ b/tb/boucle_mme_tb_pkg.sv
@@ -132,6 +132,7 @@
     bit [7:0] weight[];
     bit [127:0] expected[];
     bit block_seen[];
+    longint beat_cycle[];
     int beats_seen;
     bit accepted;
     longint accept_cycle;
@@ -152,6 +153,7 @@
       weight = new[depth * width];
       expected = new[4 * blocks];
       block_seen = new[blocks];
+      beat_cycle = new[4 * blocks];
     endfunction
 
     function void fill(data_style_t style);
@@ -345,6 +347,22 @@
     return word;
   endfunction
 
+  // A CLEAR reads only its opcode
+  function automatic bit [63:0] clear_word();
+    bit [63:0] word;
+    word = {$urandom, $urandom};
+    word[63:60] = 4'd3;
+    return word;
+  endfunction
+
+  // Opcode 4 to 15, taken from the word's own random bits
+  function automatic bit [63:0] unknown_word();
+    bit [63:0] word;
+    word = {$urandom, $urandom};
+    word[63:60] = 4'(4 + int'(word[3:0]) % 12);
+    return word;
+  endfunction
+
   function automatic bit [63:0] config_word(int active_tiles);
     bit [63:0] word;
     word = {$urandom, $urandom};
