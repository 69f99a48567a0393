--- a/tb/mme_tile_tb.sv
+++ b/tb/mme_tile_tb.sv
@@ -10,6 +10,7 @@
   localparam longint RUN_LIMIT_CYCLES = 60000;
   localparam int RESET_CYCLES = 8;
   localparam int STAGE5_DELAY = 5;
+  localparam int PAUSE_MAX_CYCLES = 24;
 
   // One job of the tile: its bus fields and its operands by iteration
 
@@ -179,6 +180,9 @@
   int acc_ready_percent;
   int pulse_percent;
   bit acc_ready_hold;
+  int pause_percent;
+  int pause_left;
+  bit pause_drawn;
 
   int reset_left;
   int reset_request;
@@ -204,6 +208,17 @@
   int model_read;
   bit model_output;
 
+  // Word 0 timing: by partial number, cycle t admits the first beat of the last k-group and cycle u
+  // takes its row-3 beat at the port
+  longint group_start_cycle[4];
+  longint row3_taken_cycle[4];
+  longint partials_started;
+  longint partials_row3_taken;
+  longint partials_shown;
+  int port_word;
+  bit word0_held;
+  longint word15_cycle;
+
   bit acc_stalled;
   logic [63:0] stalled_word;
   longint first_handshake;
@@ -212,6 +227,9 @@
   longint stall_cycles;
   longint drain_stall_beats;
   longint window_pulses;
+  longint last_group_pauses;
+  longint word0_row3_waits;
+  longint word0_beside_held;
 
   // Reports
 
@@ -243,6 +261,12 @@
     model_read = 0;
     model_output = 0;
     acc_stalled = 0;
+    partials_started = 0;
+    partials_row3_taken = 0;
+    partials_shown = 0;
+    port_word = 0;
+    word0_held = 0;
+    word15_cycle = -1;
   endfunction
 
   function automatic bit work_outstanding();
@@ -271,6 +295,13 @@
     bit [3:0] freed;
     bit [1:0] row;
     int read_row;
+    bit last_row_held;
+    bit row_allowed;
+    bit word0_shown;
+    bit word0_known;
+    longint start_cycle;
+    longint row3_cycle;
+    longint word0_cycle;
 
     if (!tile_reset_n) begin
       if (checking && (op_ready !== 1'b0 || acc_valid !== 1'b0))
@@ -296,6 +327,44 @@
       fail($sformatf("accumulator word changed before it was taken: %h, then %b %h", stalled_word, acc_valid,
                      acc_data));
 
+    // Word 0 of a partial comes in the later of t + 7, u + 2 and the cycle after word 15 of the
+    // partial before is taken
+    word0_shown = acc_valid === 1'b1 && port_word == 0 && !word0_held;
+    word0_known = partials_started > partials_shown && partials_row3_taken > partials_shown;
+    word0_cycle = -1;
+    if (word0_known) begin
+      start_cycle = group_start_cycle[partials_shown % 4];
+      row3_cycle = row3_taken_cycle[partials_shown % 4];
+      word0_cycle = start_cycle + 7;
+      if (row3_cycle + 2 > word0_cycle)
+        word0_cycle = row3_cycle + 2;
+      if (word15_cycle + 1 > word0_cycle)
+        word0_cycle = word15_cycle + 1;
+    end
+    if (word0_shown) begin
+      if (!word0_known)
+        fail($sformatf("word 0 of partial %0d on acc_valid before its row-3 beat was taken", partials_shown));
+      else if (cycle != word0_cycle)
+        fail($sformatf("word 0 of partial %0d on acc_valid in cycle %0d, expected %0d (t %0d, u %0d, %s %0d)",
+                       partials_shown, cycle, word0_cycle, start_cycle, row3_cycle, "last word 15 taken",
+                       word15_cycle));
+      if (word0_known && row3_cycle + 2 > start_cycle + 7 && row3_cycle + 2 > word15_cycle + 1)
+        word0_row3_waits++;
+      partials_shown++;
+    end else if (word0_known && port_word == 0 && cycle >= word0_cycle) begin
+      fail($sformatf("word 0 of partial %0d not on acc_valid in cycle %0d (t %0d, u %0d, %s %0d)", partials_shown,
+                     cycle, start_cycle, row3_cycle, "last word 15 taken", word15_cycle));
+    end
+
+    // Once word 0 is taken, the other fifteen words follow whenever acc_ready is high
+    if (port_word != 0 && acc_ready === 1'b1 && acc_valid !== 1'b1)
+      fail($sformatf("word %0d of a partial whose word 0 was taken is not on acc_valid while acc_ready is high",
+                     port_word));
+
+    // Operand pauses inside a last k-group
+    if (op_valid !== 1'b1 && stream.size() > 0 && stream_beat % 4 != 0 && stream[0].needs_row(stream_beat))
+      last_group_pauses++;
+
     // Operand and accumulator handshakes; in the first cycle of a reset they may be lost
     transfers_lost = !rst_n;
     handshake = op_valid && op_ready;
@@ -309,6 +378,7 @@
       last_handshake = cycle;
       handshakes++;
       beat_offered = 0;
+      pause_drawn = 0;
       stream_beat++;
       if (stream_beat == stream[0].beats) begin
         void'(stream.pop_front());
@@ -326,10 +396,14 @@
           fail($sformatf("word %0d: expected %h, seen %h", words_checked, word, acc_data));
         words_checked++;
       end
+      if (port_word == 15)
+        word15_cycle = cycle;
+      port_word = (port_word + 1) % 16;
       last_progress = cycle;
     end
     acc_stalled = acc_valid && !acc_ready;
     stalled_word = acc_data;
+    word0_held = acc_stalled && port_word == 0;
 
     // Admission: a beat taken at the port goes on at once or waits in the skid register, and a
     // beat of a partial's last k-group goes on only while its drain row is free. The skid beat
@@ -356,9 +430,15 @@
     if (needs_row && !allowed)
       drain_stall_beats++;
 
-    // Drain: a row is written in stage 5 and frees when its fourth word enters the output register
+    // Drain: a row is written in stage 5 and frees when its fourth word enters the output register.
+    // Word 0 of a partial enters only once the partial's row-3 beat is admitted, or while that beat
+    // waits in the skid register, which it then leaves in the same cycle because row 3 is free.
     read_row = model_read / 4;
-    output_load = model_written[read_row] && (!model_output || acc_ready);
+    last_row_held = model_skid && model_skid_needs_row && model_skid_row == 2'd3;
+    row_allowed = model_written[read_row] && (model_read != 0 || model_reserved[3] || last_row_held);
+    output_load = row_allowed && (!model_output || acc_ready);
+    if (output_load && model_read == 0 && !model_reserved[3])
+      word0_beside_held++;
     freed = '0;
     if (output_load && model_read % 4 == 3)
       freed[read_row] = 1'b1;
@@ -376,6 +456,16 @@
     if (take && model_skid && model_skid_job_end && (model_active || model_queued))
       window_pulses++;
 
+    // t and u of each partial's last k-group
+    if (advance && needs_row && row == 2'd0) begin
+      group_start_cycle[partials_started % 4] = cycle;
+      partials_started++;
+    end
+    if (taken && taken_needs_row && model_beat % 4 == 3) begin
+      row3_taken_cycle[partials_row3_taken % 4] = cycle;
+      partials_row3_taken++;
+    end
+
     // Next state
     if (skid_load) begin
       model_skid_needs_row = needs_row;
@@ -445,9 +535,19 @@
       drive_bus_noise();
     end
 
+    // Pause before row 1, 2 or 3 of a partial's last k-group, drawn once for each beat
+    if (pause_percent > 0 && !pause_drawn && !beat_offered && stream.size() > 0 && stream_beat % 4 != 0 &&
+        stream[0].needs_row(stream_beat)) begin
+      pause_drawn = 1;
+      if (chance(pause_percent))
+        pause_left = $urandom_range(PAUSE_MAX_CYCLES, 1);
+    end
+
     // Beats of pulsed jobs, held until taken; noise without valid
-    if (!beat_offered && stream.size() > 0 && !chance(operand_gap_percent))
+    if (!beat_offered && stream.size() > 0 && pause_left == 0 && !chance(operand_gap_percent))
       beat_offered = 1;
+    if (pause_left > 0)
+      pause_left--;
     if (beat_offered) begin
       op_valid <= 1'b1;
       op_data <= stream[0].beat_data(stream_beat);
@@ -485,6 +585,8 @@
       stream.delete();
       stream_beat = 0;
       beat_offered = 0;
+      pause_left = 0;
+      pause_drawn = 0;
       expected_words.delete();
     end
     if (reset_left > 0) begin
@@ -650,6 +752,21 @@
     end
   endtask
 
+  // Partials whose last k-group pauses before row 1, 2 or 3, mostly with acc_ready high, so that
+  // word 0 waits for the row-3 beat and the words that follow it must not
+  task automatic run_pause();
+    pause_percent = 50;
+    repeat (100) begin
+      if ($urandom_range(3, 0) == 0)
+        set_traffic($urandom_range(10, 0), $urandom_range(100, 50), 100);
+      else
+        set_traffic($urandom_range(10, 0), 100, 100);
+      void'(random_job(8, 12));
+      while (plan.size() > 1)
+        @(posedge clk);
+    end
+  endtask
+
   // Resets of the minimum length at random points in mid-traffic
   task automatic run_reset();
     for (int scenario = 0; scenario < 12; scenario++) begin
@@ -701,12 +818,18 @@
     beat_offered = 0;
     words_checked = 0;
     acc_ready_hold = 0;
+    pause_percent = 0;
+    pause_left = 0;
+    pause_drawn = 0;
     first_handshake = -1;
     last_handshake = -1;
     handshakes = 0;
     stall_cycles = 0;
     drain_stall_beats = 0;
     window_pulses = 0;
+    last_group_pauses = 0;
+    word0_row3_waits = 0;
+    word0_beside_held = 0;
     clear_model();
 
     if (!$value$plusargs("test=%s", test))
@@ -725,6 +848,7 @@
       "stream": run_stream();
       "reset": run_reset();
       "port_hold": run_port_hold();
+      "pause": run_pause();
       default: stop_run($sformatf("unknown test %s", test));
     endcase
     wait_idle();
@@ -737,6 +861,13 @@
              window_pulses);
     if (test == "port_hold" && window_pulses == 0)
       fail("port_hold: no pulse while a last beat waited in the skid register with the next job held");
+    $display("%0d cycles in which op_valid paused inside a partial's last k-group", last_group_pauses);
+    $display("%0d partials whose word 0 waited for the row-3 beat, %0d whose word 0 moved beside the held row-3 beat",
+             word0_row3_waits, word0_beside_held);
+    if (test == "pause" && last_group_pauses == 0)
+      fail("pause: op_valid never paused inside a partial's last k-group");
+    if (test == "pause" && word0_row3_waits == 0)
+      fail("pause: no partial whose word 0 waited for its row-3 beat");
     if (error_count == 0)
       $display("BENCH PASS");
     else
