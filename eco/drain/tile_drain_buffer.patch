--- a/rtl/tile_drain_buffer.sv
+++ b/rtl/tile_drain_buffer.sv
@@ -4,7 +4,10 @@
 // accumulators, and the buffer sends the sixteen words in row-major order, one a
 // cycle, while the next block runs. A row is reserved when the sequencer admits
 // its beat, holds data once stage 5 has written it, and frees when its fourth
-// word moves to the output register.
+// word moves to the output register. Word 0 of a partial is offered only once
+// its row-3 beat is admitted or waits in the skid register to be admitted in
+// that cycle, so a collector that has taken word 0 never waits on this tile's
+// operand stream for the other fifteen.
 
 module tile_drain_buffer (
   input  logic             clk,
@@ -13,6 +16,7 @@
   input  logic             reserve,
   input  logic [1:0]       reserve_row,
   output logic [3:0]       row_reserved,
+  input  logic             last_row_held,
   input  logic             valid,
   input  logic [1:0]       row,
   input  logic             last,
@@ -65,12 +69,17 @@
   logic [1:0]  read_row;
   logic [1:0]  read_column;
   logic [3:0]  row_written;
+  logic        partial_start;
+  logic        row_allowed;
   logic        output_load;
   logic        row_done;
   logic [59:0] word;
   logic        output_valid;
 
-  assign output_load = row_written[read_row] && (!output_valid || acc_ready);
+  // Word 0 waits for row 3's beat
+  assign partial_start = read_row == 2'd0 && read_column == 2'd0;
+  assign row_allowed = row_written[read_row] && (!partial_start || row_reserved[3] || last_row_held);
+  assign output_load = row_allowed && (!output_valid || acc_ready);
   assign row_done = output_load && read_column == 2'd3;
 
   assign word = {row_parity[read_row],
