--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -4,6 +4,8 @@
 // leave it at the next edge, CONFIG waits until no job is in flight, and JOB waits
 // until the previous job of the same parity has sent its last beat and the
 // splitter is free. Admission gives jobs parity 0, 1, 0, 1 and starts the split.
+// While cmd_error is set, JOB and CONFIG packets leave at the next edge unrun,
+// so a stream that has lost step with its driver starts nothing until a CLEAR.
 
 module command_decoder #(
   parameter int NUM_TILES = 16
@@ -74,13 +76,14 @@
   logic config_apply;
   logic illegal;
 
-  assign config_apply = packet_valid && is_config && job_active == 2'b00;
-  assign job_start = packet_valid && is_job && splitter_idle && !job_active[next_parity];
+  assign config_apply = packet_valid && is_config && job_active == 2'b00 && !cmd_error;
+  assign job_start = packet_valid && is_job && splitter_idle && !job_active[next_parity] && !cmd_error;
   assign illegal = packet_valid && !is_nop && !is_clear && !is_config && !is_job;
 
   logic packet_leave;
 
-  assign packet_leave = packet_valid && (is_nop || is_clear || illegal || config_apply || job_start);
+  // Dropped packets leave as illegal ones do
+  assign packet_leave = packet_valid && (is_nop || is_clear || illegal || config_apply || job_start || cmd_error);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
