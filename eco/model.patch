--- a/model/ubr_model_pkg.sv
+++ b/model/ubr_model_pkg.sv
@@ -1,5 +1,6 @@
 package ubr_model_pkg;
 
+  localparam logic [31:0] ID_VALUE = 32'h5542_5202;
   localparam int NODES = 16;
   localparam int BEATS = 240;
   localparam int SUBCARRIERS = 480;
@@ -388,6 +389,12 @@
         thresh_applied[b] = thresh[b];
     endfunction
 
+    // A write to FORMAT_COUNT. A malformed symbol counted in the cycle that executes the write
+    // is lost, so the clear comes after the format events of that cycle.
+    function void format_clear();
+      format_count = 0;
+    endfunction
+
     function void format_event();
       formats_seen++;
       if (format_count < 16'hFFFF)
