--- a/rtl/mme_tile.sv
+++ b/rtl/mme_tile.sv
@@ -45,6 +45,7 @@
   logic            reserve;
   logic [1:0]      reserve_row;
   logic [3:0]      row_reserved;
+  logic            last_row_held;
   logic            stage4_valid;
   logic [1:0]      stage4_row;
   logic [3:0]      stage4_read;
@@ -70,6 +71,7 @@
     .read_select         (read_select),
     .reserve             (reserve),
     .reserve_row         (reserve_row),
+    .last_row_held       (last_row_held),
     .stage4_valid        (stage4_valid),
     .stage4_row          (stage4_row),
     .stage4_read         (stage4_read),
@@ -147,6 +149,7 @@
     .reserve      (reserve),
     .reserve_row  (reserve_row),
     .row_reserved (row_reserved),
+    .last_row_held (last_row_held),
     .valid        (stage4_valid),
     .row          (stage4_row),
     .last         (stage4_last),
