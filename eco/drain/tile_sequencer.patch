--- a/rtl/tile_sequencer.sv
+++ b/rtl/tile_sequencer.sv
@@ -29,6 +29,7 @@
   output logic            read_select,
   output logic            reserve,
   output logic [1:0]      reserve_row,
+  output logic            last_row_held,
   output logic            stage4_valid,
   output logic [1:0]      stage4_row,
   output logic [3:0]      stage4_read,
@@ -97,6 +98,11 @@
   assign reserve = advance && needs_row;
   assign reserve_row = beat;
 
+  // A held row-3 beat is admitted in any cycle in which row 3 is free. This
+  // comes from registers only, so the operand handshake stays off the drain's
+  // output load.
+  assign last_row_held = skid_full && needs_row && beat == 2'd3;
+
   for (genvar b = 0; b < 2; b++) begin : g_weight_buffer
     for (genvar q = 0; q < 4; q++) begin : g_weight_quarter
       assign weight_load[b][q] = advance && !skid_end && (preamble || !job_last) && write_select == b && beat == q;
