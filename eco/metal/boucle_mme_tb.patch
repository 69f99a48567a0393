--- a/tb/boucle_mme_tb_pkg.sv
+++ b/tb/boucle_mme_tb_pkg.sv
@@ -331,10 +331,14 @@
   class command_item;
     bit [63:0] data;
     job_record job;
+    bit dropped;
+    longint taken_cycle;
 
     function new(bit [63:0] data, job_record job);
       this.data = data;
       this.job = job;
+      dropped = 0;
+      taken_cycle = -1;
     endfunction
   endclass
 
--- a/tb/boucle_mme_tb.sv
+++ b/tb/boucle_mme_tb.sv
@@ -109,6 +109,7 @@
   bit [7:0] next_tag;
   bit error_expected;
   bit error_next;
+  bit error_pending;
   longint error_cycle;
   longint admission_to_beat;
 
@@ -130,7 +131,8 @@
     PACKET_CONFIG,
     PACKET_JOB,
     PACKET_CLEAR,
-    PACKET_ILLEGAL
+    PACKET_ILLEGAL,
+    PACKET_DROPPED
   } packet_kind_t;
 
   // CLEAR cases met, over every reset of the run
@@ -145,6 +147,22 @@
   int clears_after_illegal;
   int illegals_after_clear;
 
+  // Drop cases met, over every reset of the run
+  int illegals_taken;
+  int jobs_dropped;
+  int configs_dropped;
+  int drops_in_flight;
+  int clears_after_drop;
+
+  // Jobs whose every result beat was compared, over every reset of the run
+  int jobs_compared;
+
+  // Packets whose handshakes a case checks
+  command_item pushed_last;
+  command_item watched[$];
+  bit watched_drop[$];
+  longint first_high_edge;
+
   // Command offer in the first two cycles of the next reset, in place of noise, held until taken
   bit reset_offer_set;
   bit reset_offer_valid;
@@ -219,6 +237,7 @@
     job_index = 0;
     error_expected = 0;
     error_next = 0;
+    error_pending = 0;
     error_cycle = -1;
     result_in_block = 0;
     result_stalled = 0;
@@ -237,6 +256,19 @@
     int groups;
     int tiles;
     job_record job;
+    packet_kind_t kind;
+
+    // Dropped from an illegal packet to the next CLEAR
+    kind = packet_kind(item.data);
+    if (kind == PACKET_ILLEGAL)
+      error_pending = 1;
+    if (kind == PACKET_CLEAR)
+      error_pending = 0;
+    if (error_pending && (kind == PACKET_CONFIG || kind == PACKET_JOB)) begin
+      item.dropped = 1;
+      return;
+    end
+
     opcode = item.data[63:60];
     if (opcode == 4'd1) begin
       tiles = int'(item.data[4:0]);
@@ -330,9 +362,9 @@
     else
       clears_without_error++;
     behind = check_clear_behind();
-    if (error_expected && behind && last_kind == PACKET_CONFIG)
+    if (behind && last_kind == PACKET_CONFIG)
       clears_behind_config++;
-    if (error_expected && behind && last_kind == PACKET_JOB)
+    if (behind && last_kind == PACKET_JOB)
       clears_behind_job++;
     if (job_in_flight(cycle))
       clears_in_flight++;
@@ -340,6 +372,35 @@
       clears_after_reset++;
     if (last_kind == PACKET_ILLEGAL && cycle == command_taken_cycle + 2)
       clears_after_illegal++;
+    if (last_kind == PACKET_DROPPED && cycle == command_taken_cycle + 2)
+      clears_after_drop++;
+  endfunction
+
+  // The flag cannot change between a handshake and the packet's judgement, because the register is
+  // empty in the handshake cycle, so the port at the handshake must agree with the drop decided at
+  // the offer
+  function automatic packet_kind_t judge_packet(command_item item, packet_kind_t kind);
+    string name;
+    string expected;
+    if (kind != PACKET_CONFIG && kind != PACKET_JOB)
+      return kind;
+    name = (kind == PACKET_CONFIG) ? "CONFIG" : "JOB";
+    expected = item.dropped ? "dropped" : "run";
+    if (item.dropped != error_expected)
+      fail($sformatf("%s %h: flag model %b at the handshake, %b when it was offered", name, item.data, error_expected,
+                     item.dropped));
+    if (cmd_error !== item.dropped)
+      fail($sformatf("%s %h taken with cmd_error %b, where the bench expects it %s", name, item.data, cmd_error,
+                     expected));
+    if (!item.dropped)
+      return kind;
+    if (kind == PACKET_JOB)
+      jobs_dropped++;
+    else
+      configs_dropped++;
+    if (job_in_flight(cycle))
+      drops_in_flight++;
+    return PACKET_DROPPED;
   endfunction
 
   function automatic void take_command();
@@ -351,10 +412,13 @@
     foreach (gate_jobs[i])
       if (!gate_jobs[i].done_before(cycle))
         fail($sformatf("packet %h taken while the register had to hold the previous packet for job tag %0d", item.data, gate_jobs[i].tag));
-    kind = packet_kind(item.data);
+    kind = judge_packet(item, packet_kind(item.data));
+    if (kind == PACKET_ILLEGAL)
+      illegals_taken++;
     count_clear_case(kind);
     last_kind = kind;
     command_taken_cycle = cycle;
+    item.taken_cycle = cycle;
     command_offered = 0;
     command_head = null;
     gate_jobs.delete();
@@ -372,7 +436,8 @@
         if (item.job.same_parity_before != null && !item.job.same_parity_before.complete)
           gate_jobs.push_back(item.job.same_parity_before);
       end
-      // CLEAR and illegal packets leave at the next edge and change the flag there
+      // CLEAR and illegal packets leave at the next edge and change the flag there, and a dropped
+      // CONFIG or JOB leaves there too, with no other effect
       PACKET_CLEAR: begin
         quick_leave_cycle = cycle;
         error_next = 0;
@@ -472,6 +537,7 @@
       fail($sformatf("tag %0d block %0d row %0d: res_last %b after %0d of %0d beats",
                      res_job, block, row, res_last, job.beats_seen, 4 * job.blocks));
     if (last_expected) begin
+      jobs_compared++;
       job.complete = 1;
       job.complete_cycle = cycle;
       job.complete_ns = $realtime / 1ns;
@@ -598,6 +664,8 @@
     end
     low_edges = 0;
     high_edges++;
+    if (high_edges == 1)
+      first_high_edge = cycle;
 
     if ($isunknown({cmd_ready, op_ready, res_valid, busy, cmd_error}))
       fail("control output unknown after reset");
@@ -616,7 +684,7 @@
       if (command_taken_cycle == cycle - 1 && cmd_ready !== 1'b0)
         fail("cmd_ready high in the cycle after a packet was taken");
       if (quick_leave_cycle == cycle - 2 && cmd_ready !== 1'b1)
-        fail("NOP, CLEAR or illegal packet still held at the second edge after it was taken");
+        fail("NOP, CLEAR, illegal or dropped packet still held at the second edge after it was taken");
       // A JOB leaves the register when it is admitted, which cmd_ready shows an edge later
       if (held_job != null && cmd_ready === 1'b1) begin
         held_job.admit_cycle = cycle - 1;
@@ -787,6 +855,7 @@
     command_item item;
     item = new(data, job);
     command_queue.push_back(item);
+    pushed_last = item;
   endfunction
 
   function automatic void send_config(int tiles);
@@ -940,12 +1009,35 @@
       fail($sformatf("K = 128 rate %0.3f MACs a cycle, below the prediction %0.3f", measured, predicted));
   endtask
 
-  // Random shapes, tile counts, overlap and back-pressure
+  // Any kind of illegal packet: an unknown opcode, a CONFIG with A out of range, or a JOB with B or G
+  // out of range
+  function automatic bit [63:0] illegal_word();
+    case ($urandom_range(5, 0))
+      0: return config_word(0);
+      1: return config_word($urandom_range(31, TILE_COUNT + 1));
+      2: return job_word(0, $urandom_range(MAX_GROUPS, 1), 8'($urandom));
+      3: return job_word($urandom_range(65535, 1), 0, 8'($urandom));
+      4: return job_word($urandom_range(65535, 1), $urandom_range(16383, MAX_GROUPS + 1), 8'($urandom));
+      default: return unknown_word();
+    endcase
+  endfunction
+
+  // Random shapes, tile counts, overlap and back-pressure, and illegal packets with the CONFIGs and
+  // JOBs dropped behind them until a CLEAR
   task automatic run_random();
     longint end_cycle;
     int tiles;
+    bit [63:0] illegal;
+    int behind;
+    int illegals;
+    int dropped;
+    int clears;
     tiles = TILE_COUNT;
-    end_cycle = cycle + 4500;
+    illegals = illegals_taken;
+    dropped = jobs_dropped + configs_dropped;
+    clears = clears_with_error;
+    behind = 0;
+    end_cycle = cycle + 6000;
     while (cycle < end_cycle) begin
       int choice;
       choice = $urandom_range(99, 0);
@@ -956,10 +1048,13 @@
         send_config(tiles);
       end else if (choice < 13) begin
         send_nop();
-      end else if (choice < 14) begin
-        send_clear();
       end else if (choice < 15) begin
-        push_command(unknown_word());
+        send_clear();
+      end else if (choice < 45) begin
+        illegal = illegal_word();
+        push_command(illegal);
+        if (behind == 0)
+          behind = $urandom_range(4, 1);
       end else begin
         int groups;
         int blocks;
@@ -981,6 +1076,15 @@
           inject_nan(job);
         submit(job);
       end
+      // A CLEAR follows each illegal packet after 0 to 3 other packets, so that most jobs still run. An
+      // illegal packet drawn before the CLEAR is due leaves it where it is.
+      if (behind > 0) begin
+        behind--;
+        if (behind == 0) begin
+          illegal[63:60] = 4'd3;
+          push_command(illegal);
+        end
+      end
       if ($urandom_range(7, 0) == 0) begin
         int t;
         t = $urandom_range(TILE_COUNT - 1, 0);
@@ -1001,6 +1105,15 @@
       if ($urandom_range(3, 0) == 0)
         wait_cycles($urandom_range(200, 1));
     end
+    wait_idle();
+
+    illegals = illegals_taken - illegals;
+    dropped = jobs_dropped + configs_dropped - dropped;
+    clears = clears_with_error - clears;
+    $display("random: %0d illegal packets, %0d JOBs and CONFIGs dropped behind them, %0d CLEARs with cmd_error high",
+             illegals, dropped, clears);
+    if (illegals == 0 || dropped == 0 || clears == 0)
+      fail("random: no illegal packet, no dropped JOB or CONFIG, or no CLEAR with cmd_error high was drawn");
   endtask
 
   // Patterns of 4 products for one output, used by the rounding job
@@ -1236,13 +1349,16 @@
     illegal[10] = job_word(0, 0, 8'h00);
     illegal[11] = config_word(0);
     illegal[11][63:60] = 4'd9;
+    // The JOB behind the NOP is dropped. A is still 7 for the job behind the CLEAR, because neither an
+    // illegal CONFIG nor a dropped JOB changes it.
     foreach (illegal[i]) begin
       apply_reset();
       send_config(7);
       submit(random_job(3, 4));
       push_command(illegal[i]);
       send_nop();
-      // A still 7: a dropped CONFIG changes nothing
+      submit(random_job(2, 5));
+      send_clear();
       submit(random_job(2, 5));
       push_command(illegal[(i + 1) % 12]);
       wait_idle();
@@ -1295,8 +1411,9 @@
     submit(random_job(3, 11));
     wait_idle();
 
-    // Behind a CONFIG that waits for a job in flight, with the flag set before the job. The CLEAR is
-    // offered as the CONFIG is taken, which check_clear_behind needs.
+    // With the flag set, the JOB and the CONFIG behind a job in flight are dropped and leave at the
+    // next edge, and the job behind the CLEAR is split over 16 tiles
+    submit(random_job(6, 20));
     push_command(unknown_word());
     submit(random_job(6, 20));
     send_config(5);
@@ -1304,9 +1421,23 @@
     submit(random_job(5, 9));
     wait_idle();
 
+    // Behind a CONFIG that waits for a job in flight. The CLEAR is offered as the CONFIG is taken,
+    // which check_clear_behind needs.
+    submit(random_job(6, 20));
+    send_config(5);
+    send_clear();
+    submit(random_job(5, 9));
+    wait_idle();
+
+    // A dropped CONFIG leaves A at 5 for the job behind the CLEAR
+    push_command(config_word(0));
+    send_config(TILE_COUNT);
+    send_clear();
+    submit(random_job(3, 7));
+    wait_idle();
+
     // Behind a JOB that waits for the job two admissions back. The first job runs long enough that
     // its last beat comes well after the middle job's split has finished.
-    push_command(config_word(0));
     send_config(TILE_COUNT);
     submit(random_job(6, 20));
     submit(random_job(2, 5));
@@ -1320,68 +1451,108 @@
              clears_taken, clears_with_error, clears_without_error, clears_behind_config, clears_behind_job);
     $display("clear: %0d with a job in flight, %0d right behind an illegal packet, %0d illegal packets right behind a CLEAR",
              clears_in_flight, clears_after_illegal, illegals_after_clear);
+    report_drops();
     if (clears_with_error == 0 || clears_without_error == 0)
       fail("clear: no CLEAR taken with cmd_error high, or none with it low");
     if (clears_behind_config == 0)
-      fail("clear: no CLEAR with cmd_error high was offered behind a waiting CONFIG in time to check its leave edge");
+      fail("clear: no CLEAR was offered behind a waiting CONFIG in time to check its leave edge");
     if (clears_behind_job == 0)
-      fail("clear: no CLEAR with cmd_error high was offered behind a JOB that waited only for the job two admissions back");
+      fail("clear: no CLEAR was offered behind a JOB that waited only for the job two admissions back");
     if (clears_in_flight == 0)
       fail("clear: no CLEAR taken with a job in flight");
+    if (jobs_dropped == 0 || configs_dropped == 0)
+      fail("drops: no JOB dropped, or no CONFIG");
+    if (drops_in_flight == 0)
+      fail("drops: no CONFIG or JOB dropped with a job in flight");
+    if (clears_after_drop == 0)
+      fail("drops: no CLEAR taken right behind a dropped packet");
   endtask
 
-  // Jobs in flight return every beat in the same cycle with a CLEAR as with a NOP in its place:
-  // once between JOBs, and once with no packet behind it while the results stream
+  // Jobs in flight return every beat in the same cycle with an illegal packet and a CLEAR as with two
+  // NOPs in their place: once between JOBs, and once with no packet behind them while the results
+  // stream. Behind an illegal packet and a NOP the third JOB is dropped, and the first two jobs come
+  // in the same cycles as with a NOP in place of each of the three.
   task automatic compare_clear_timing();
-    job_record first[2];
-    job_record second[2];
-    job_record third[2];
-    job_record job;
-    job_record other;
-    longint base[2];
+    string sent[4] = '{"two NOPs", "an illegal packet and a CLEAR", "an illegal packet, a NOP and a dropped JOB",
+                       "three NOPs"};
+    job_record first[4];
+    job_record second[4];
+    job_record third[4];
+    longint base[4];
+    longint streaming;
     int beats;
     set_traffic(0, 100, 0);
-    for (int variant = 0; variant < 2; variant++) begin
+    for (int variant = 0; variant < 4; variant++) begin
       apply_reset();
       if (variant == 0) begin
         first[0] = random_job(8, 24);
         second[0] = random_job(3, 4);
         third[0] = random_job(5, 6);
       end else begin
-        first[1] = first[0].copy();
-        second[1] = second[0].copy();
-        third[1] = third[0].copy();
+        first[variant] = first[0].copy();
+        second[variant] = second[0].copy();
+        third[variant] = third[0].copy();
       end
       submit(first[variant]);
       submit(second[variant]);
-      push_command(unknown_word());
-      push_command((variant == 0) ? nop_word() : clear_word());
-      submit(third[variant]);
-      while (third[variant].beats_seen == 0)
+      send_pair(variant);
+      if (variant < 3)
+        submit(third[variant]);
+      else
+        send_nop();
+      while (!first[variant].accepted)
         @(posedge clk);
-      push_command(unknown_word());
-      push_command((variant == 0) ? nop_word() : clear_word());
-      wait_idle();
       base[variant] = first[variant].accept_cycle;
+
+      // Without a third job the second pair goes in at the cycle where its results began in the
+      // first variant
+      if (variant < 2) begin
+        while (third[variant].beats_seen == 0)
+          @(posedge clk);
+      end
+      if (variant == 0)
+        streaming = cycle - base[0];
+      while (cycle - base[variant] < streaming)
+        @(posedge clk);
+      send_pair(variant);
+      wait_idle();
     end
 
     beats = 0;
-    for (int j = 0; j < 3; j++) begin
-      job = (j == 0) ? first[0] : (j == 1) ? second[0] : third[0];
-      other = (j == 0) ? first[1] : (j == 1) ? second[1] : third[1];
-      if (other.accept_cycle - base[1] != job.accept_cycle - base[0])
-        fail($sformatf("clear timing: JOB %0d taken at cycle +%0d with a CLEAR, +%0d with a NOP", j,
-                       other.accept_cycle - base[1], job.accept_cycle - base[0]));
-      foreach (job.beat_cycle[i]) begin
-        if (other.beat_cycle[i] - base[1] != job.beat_cycle[i] - base[0])
-          fail($sformatf("clear timing: job %0d block %0d row %0d at cycle +%0d with a CLEAR, +%0d with a NOP", j,
-                         i / 4, i % 4, other.beat_cycle[i] - base[1], job.beat_cycle[i] - base[0]));
-        beats++;
-      end
-    end
-    $display("clear timing: %0d result beats of 3 jobs in the same cycles with a CLEAR as with a NOP", beats);
+    beats += compare_job(0, first[1], first[0], sent[1], sent[0], base[1], base[0]);
+    beats += compare_job(1, second[1], second[0], sent[1], sent[0], base[1], base[0]);
+    beats += compare_job(2, third[1], third[0], sent[1], sent[0], base[1], base[0]);
+    beats += compare_job(0, first[2], first[3], sent[2], sent[3], base[2], base[3]);
+    beats += compare_job(1, second[2], second[3], sent[2], sent[3], base[2], base[3]);
+    if (third[2].accepted)
+      fail("clear timing: the JOB behind an illegal packet and a NOP was not dropped");
+    $display("clear timing: %0d result beats in the same cycles with an illegal packet and a CLEAR as with two NOPs, and with a dropped JOB as with NOPs",
+             beats);
   endtask
 
+  function automatic void send_pair(int variant);
+    if (variant == 1 || variant == 2)
+      push_command(unknown_word());
+    else
+      send_nop();
+    if (variant == 1)
+      send_clear();
+    else
+      send_nop();
+  endfunction
+
+  function automatic int compare_job(int j, job_record job, job_record reference, string sent, string reference_sent,
+                                     longint base, longint reference_base);
+    if (job.accept_cycle - base != reference.accept_cycle - reference_base)
+      fail($sformatf("clear timing: JOB %0d taken at cycle +%0d with %s, +%0d with %s", j, job.accept_cycle - base, sent,
+                     reference.accept_cycle - reference_base, reference_sent));
+    foreach (job.beat_cycle[i])
+      if (job.beat_cycle[i] - base != reference.beat_cycle[i] - reference_base)
+        fail($sformatf("clear timing: job %0d block %0d row %0d at cycle +%0d with %s, +%0d with %s", j, i / 4, i % 4,
+                       job.beat_cycle[i] - base, sent, reference.beat_cycle[i] - reference_base, reference_sent));
+    return job.beat_cycle.size();
+  endfunction
+
   // Reset at the minimum length from states in mid-traffic, then an access on every stream at once
   task automatic run_reset();
     for (int scenario = 0; scenario < 8; scenario++) begin
@@ -1400,6 +1571,8 @@
         2: begin
           push_command(config_word(0));
           submit(random_job(6, 10));
+          send_clear();
+          submit(random_job(6, 10));
           wait_cycles($urandom_range(80, 10));
         end
         3: begin
@@ -1453,11 +1626,13 @@
   // A CLEAR offered in the first cycle with rst_n low, to an empty register, is taken at the first
   // low edge and may be lost. The run compares a reset that takes it with one that is offered
   // nothing in its first two cycles. The flag set before either reset must be low from the third
-  // low cycle, and an illegal packet and two jobs after the reset must keep the same cycles.
+  // low cycle, two jobs after the reset must keep the same cycles, and the JOB behind the illegal
+  // packet that follows them is dropped.
   task automatic run_reset_clear_low();
     bit [63:0] illegal;
     job_record first[2];
     job_record second[2];
+    job_record dropped[2];
     job_record job;
     job_record other;
     longint base[2];
@@ -1473,9 +1648,11 @@
       if (variant == 0) begin
         first[0] = random_job(5, 7);
         second[0] = random_job(3, 4);
+        dropped[0] = random_job(2, 2);
       end else begin
         first[1] = first[0].copy();
         second[1] = second[0].copy();
+        dropped[1] = dropped[0].copy();
       end
       reset_offer_set = 1;
       reset_offer_valid = variant == 1;
@@ -1483,14 +1660,17 @@
       reset_offer_edge = 0;
       begin_reset(RESET_CYCLES);
       base[variant] = cycle;
-      push_command(illegal);
       submit(first[variant]);
       submit(second[variant]);
+      push_command(illegal);
+      submit(dropped[variant]);
       wait_reset_end();
       reset_offer_set = 0;
       wait_idle();
       if (cmd_error !== 1'b1)
         fail("reset: cmd_error low after the illegal packet that followed the reset");
+      if (dropped[variant].accepted)
+        fail("reset: the JOB behind the illegal packet that followed the reset was not dropped");
     end
     if (reset_offer_edge == 0)
       fail("reset: the CLEAR offered in the first cycle with rst_n low was not taken");
@@ -1535,6 +1715,154 @@
       fail("reset: the CLEAR offered in the first cycle after reset was not taken at the end of the second");
   endtask
 
+  // Release 1.4 drops every CONFIG and JOB taken while cmd_error is high. A dropped packet leaves
+  // at the next edge, so with no command gap a run of dropped, NOP, CLEAR and illegal packets is
+  // taken two edges apart.
+  task automatic run_drops();
+    job_record first;
+    job_record second;
+    job_record waiting;
+    job_record job;
+    command_item illegal;
+    apply_reset();
+    set_traffic(0, 100, 0);
+
+    // A JOB, a CONFIG and a NOP right behind an illegal packet, then a CLEAR and a JOB that must be
+    // split over 7 tiles
+    send_config(7);
+    wait_idle();
+    watch_start();
+    push_command(unknown_word());
+    watch(0);
+    submit(random_job(3, 4));
+    watch(1);
+    send_config(2);
+    watch(1);
+    send_nop();
+    watch(0);
+    send_clear();
+    watch(0);
+    job = random_job(4, 5);
+    submit(job);
+    watch(0);
+    wait_idle();
+    check_watched("JOB, CONFIG and NOP behind an illegal packet, then a CLEAR and a JOB");
+    if (job.active != 7 || !job.complete)
+      fail($sformatf("drops: the JOB behind the CLEAR ran over %0d tiles, complete %b, expected 7 and 1", job.active,
+                     job.complete));
+
+    // Illegal packets and JOBs in turn. Nothing may start, so busy and every op_ready stay low, which
+    // check_edge compares at each edge, for longer than a split takes to reach a tile.
+    watch_start();
+    push_command(unknown_word());
+    watch(0);
+    submit(random_job(2, 3));
+    watch(1);
+    push_command(config_word(TILE_COUNT + 1));
+    watch(0);
+    submit(random_job(5, 2));
+    watch(1);
+    send_config(TILE_COUNT);
+    watch(1);
+    push_command(job_word(0, 3, 8'h00));
+    watch(0);
+    submit(random_job(1, 1));
+    watch(1);
+    wait_idle();
+    wait_cycles(SPLIT_LIMIT + JOB_TO_BEAT);
+    check_watched("illegal packets and JOBs");
+    if (cmd_error !== 1'b1)
+      fail("drops: cmd_error low after a run of illegal packets and dropped JOBs");
+    job = random_job(3, 3);
+    send_clear();
+    submit(job);
+    wait_idle();
+    if (job.active != 7 || !job.complete)
+      fail($sformatf("drops: the JOB behind the CLEAR ran over %0d tiles, complete %b, expected 7 and 1", job.active,
+                     job.complete));
+
+    // Two jobs in flight when the illegal packet comes. The JOB and CONFIG behind it leave at once,
+    // and the JOB behind the CLEAR takes parity 0, so it waits for the first job and leaves at the
+    // edge after that job's last result beat.
+    send_config(TILE_COUNT);
+    first = random_job(8, 64);
+    second = random_job(1, 2);
+    waiting = random_job(2, 5);
+    submit(first);
+    submit(second);
+    watch_start();
+    push_command(unknown_word());
+    watch(0);
+    illegal = pushed_last;
+    submit(random_job(3, 4));
+    watch(1);
+    send_config(5);
+    watch(1);
+    send_clear();
+    watch(0);
+    submit(waiting);
+    watch(0);
+    wait_idle();
+    check_watched("illegal packet with two jobs in flight");
+    if (!(second.admit_cycle >= 0 && second.admit_cycle < illegal.taken_cycle && first.complete_cycle > illegal.taken_cycle
+          && second.complete_cycle > illegal.taken_cycle))
+      fail($sformatf("drops: the illegal packet, taken at edge %0d, did not meet two jobs in flight (admitted at %0d, last beats at %0d and %0d)",
+                     illegal.taken_cycle, second.admit_cycle, first.complete_cycle, second.complete_cycle));
+    if (waiting.admit_cycle != first.complete_cycle + 1)
+      fail($sformatf("drops: the JOB behind the CLEAR left at edge %0d, expected %0d, the edge after the last beat of the first job",
+                     waiting.admit_cycle, first.complete_cycle + 1));
+    else
+      $display("drops: with two jobs in flight the JOB behind the CLEAR left at edge %0d, after the first job's last beat at edge %0d",
+               waiting.admit_cycle, first.complete_cycle);
+    if (waiting.active != TILE_COUNT)
+      fail($sformatf("drops: the JOB behind the CLEAR ran over %0d tiles, expected %0d", waiting.active, TILE_COUNT));
+
+    // Reset with the flag high, and a JOB offered in the first cycle after it, which must be taken
+    // at the end of the second and run
+    push_command(unknown_word());
+    submit(random_job(2, 2));
+    wait_idle();
+    if (cmd_error !== 1'b1)
+      fail("drops: cmd_error low before the reset");
+    begin_reset(RESET_CYCLES);
+    job = random_job(3, 5);
+    submit(job);
+    wait_reset_end();
+    wait_idle();
+    if (job.accept_cycle != first_high_edge + 1 || !job.complete)
+      fail($sformatf("drops: the JOB offered in the first cycle after reset was taken at edge %0d, expected %0d, complete %b",
+                     job.accept_cycle, first_high_edge + 1, job.complete));
+  endtask
+
+  function automatic void watch_start();
+    watched.delete();
+    watched_drop.delete();
+  endfunction
+
+  function automatic void watch(bit drop);
+    watched.push_back(pushed_last);
+    watched_drop.push_back(drop);
+  endfunction
+
+  // Every watched packet but the last leaves at the next edge, and the next is taken two edges after it
+  function automatic void check_watched(string name);
+    foreach (watched[i]) begin
+      if (watched[i].dropped != watched_drop[i])
+        fail($sformatf("drops, %s: packet %0d (%h) dropped %b by the bench's model, %b by the case", name, i,
+                       watched[i].data, watched[i].dropped, watched_drop[i]));
+      if (watched[i].taken_cycle < 0)
+        fail($sformatf("drops, %s: packet %0d (%h) never taken", name, i, watched[i].data));
+      else if (i > 0 && watched[i].taken_cycle != watched[i - 1].taken_cycle + 2)
+        fail($sformatf("drops, %s: packet %0d (%h) taken at edge %0d, expected %0d, two edges after the one ahead of it",
+                       name, i, watched[i].data, watched[i].taken_cycle, watched[i - 1].taken_cycle + 2));
+    end
+  endfunction
+
+  function automatic void report_drops();
+    $display("drops: %0d JOBs and %0d CONFIGs dropped, %0d with a job in flight, %0d CLEARs right behind a dropped packet",
+             jobs_dropped, configs_dropped, drops_in_flight, clears_after_drop);
+  endfunction
+
   // One block in two segments and nothing else in flight: last landing to last FP32 beat
   task automatic measure_fixup(int groups);
     job_record job;
@@ -1714,6 +2042,13 @@
     clears_after_reset = 0;
     clears_after_illegal = 0;
     illegals_after_clear = 0;
+    illegals_taken = 0;
+    jobs_dropped = 0;
+    configs_dropped = 0;
+    drops_in_flight = 0;
+    clears_after_drop = 0;
+    jobs_compared = 0;
+    first_high_edge = -1;
     for (int t = 0; t < TILE_COUNT; t++)
       streams[t] = new();
 
@@ -1740,6 +2075,7 @@
       "out_of_order": run_out_of_order();
       "skip_tiles": run_skip_tiles();
       "contention": run_contention();
+      "drops": run_drops();
       default: stop_run($sformatf("unknown test %s", test));
     endcase
     // The bench may have no more than twelve runs, so +contention adds this case to another run
@@ -1747,6 +2083,10 @@
       wait_idle();
       run_contention();
     end
+    if (test != "drops" && $test$plusargs("drops")) begin
+      wait_idle();
+      run_drops();
+    end
     finish_run();
   end
 
@@ -1764,6 +2104,11 @@
     if (clears_taken > 0)
       $display("clear: %0d CLEARs taken, %0d with cmd_error high, %0d with a job in flight, %0d right after reset",
                clears_taken, clears_with_error, clears_in_flight, clears_after_reset);
+    if (jobs_dropped + configs_dropped > 0)
+      report_drops();
+    $display("jobs with every result beat compared: %0d", jobs_compared);
+    if (jobs_compared == 0)
+      fail("no job's results were compared, so the run checked nothing");
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
