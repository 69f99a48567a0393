--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -1,7 +1,7 @@
 // Command decoder
 //
-// One packet register takes the command stream. NOP and illegal packets leave
-// it at the next edge, CONFIG waits until no job is in flight, and JOB waits
+// One packet register takes the command stream. NOP, CLEAR and illegal packets
+// leave it at the next edge, CONFIG waits until no job is in flight, and JOB waits
 // until the previous job of the same parity has sent its last beat and the
 // splitter is free. Admission gives jobs parity 0, 1, 0, 1 and starts the split.
 
@@ -35,6 +35,7 @@
   localparam logic [3:0] OPCODE_NOP = 4'd0;
   localparam logic [3:0] OPCODE_CONFIG = 4'd1;
   localparam logic [3:0] OPCODE_JOB = 4'd2;
+  localparam logic [3:0] OPCODE_CLEAR = 4'd3;
   localparam logic [13:0] MAX_GROUPS = 14'd8192;
   localparam logic [4:0] MAX_TILES = 5'(NUM_TILES);
 
@@ -58,8 +59,10 @@
   logic is_nop;
   logic is_config;
   logic is_job;
+  logic is_clear;
 
   assign is_nop = opcode == OPCODE_NOP;
+  assign is_clear = opcode == OPCODE_CLEAR;
   assign is_config = opcode == OPCODE_CONFIG && config_tiles != 5'd0 && config_tiles <= MAX_TILES;
   assign is_job = opcode == OPCODE_JOB && packet_blocks != 16'd0 && packet_groups != 14'd0
                   && packet_groups <= MAX_GROUPS;
@@ -73,11 +76,11 @@
 
   assign config_apply = packet_valid && is_config && job_active == 2'b00;
   assign job_start = packet_valid && is_job && splitter_idle && !job_active[next_parity];
-  assign illegal = packet_valid && !is_nop && !is_config && !is_job;
+  assign illegal = packet_valid && !is_nop && !is_clear && !is_config && !is_job;
 
   logic packet_leave;
 
-  assign packet_leave = packet_valid && (is_nop || illegal || config_apply || job_start);
+  assign packet_leave = packet_valid && (is_nop || is_clear || illegal || config_apply || job_start);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -103,6 +106,8 @@
       cmd_error <= 1'b0;
     end else if (illegal) begin
       cmd_error <= 1'b1;
+    end else if (packet_valid && is_clear) begin
+      cmd_error <= 1'b0;
     end
   end
 
