--- a/rtl/ubr.sv
+++ b/rtl/ubr.sv
@@ -80,6 +80,7 @@
   logic        take_set;
   logic        ev_burst;
   logic [15:0] format_count;
+  logic        format_clear;
   logic [15:0] burst_count;
   logic [3:0]  last_node;
 
@@ -242,6 +243,7 @@
     .bt_cut       (bt_cut),
     .ev_abort     (ev_abort),
     .ev_format    (ev_format),
+    .format_clear (format_clear),
     .phi_valid    (phi_valid),
     .post_early   (post_early),
     .upd_done     (upd_done),
@@ -515,6 +517,7 @@
     .last_toff     (toff_data),
     .last_sigma2   (sigma2),
     .format_count  (format_count),
+    .format_clear  (format_clear),
     .win_req       (win_req),
     .win_we        (win_we),
     .win_node      (win_node),
--- a/rtl/ubr_ahb.sv
+++ b/rtl/ubr_ahb.sv
@@ -36,6 +36,7 @@
   input  logic [15:0]  last_toff,
   input  logic [23:0]  last_sigma2,
   input  logic [15:0]  format_count,
+  output logic         format_clear,
   output logic         win_req,
   output logic         win_we,
   output logic [3:0]   win_node,
@@ -119,6 +120,7 @@
     .last_toff    (last_toff),
     .last_sigma2  (last_sigma2),
     .format_count (format_count),
+    .format_clear (format_clear),
     .win_req      (win_req),
     .win_we       (win_we),
     .win_node     (win_node),
--- a/rtl/ubr_ahb_h.sv
+++ b/rtl/ubr_ahb_h.sv
@@ -37,7 +37,7 @@
   localparam logic [12:0] REG_COMMIT = 13'd5;
   localparam logic [12:0] REG_FORMAT_COUNT = 13'd11;
   localparam logic [12:0] REG_THRESH = 13'd16;
-  localparam logic [31:0] ID_VALUE = 32'h5542_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5542_5202;
 
   typedef enum logic [2:0] {
     H_IDLE,
--- a/rtl/ubr_ahb_rx.sv
+++ b/rtl/ubr_ahb_rx.sv
@@ -32,6 +32,7 @@
   input  logic [15:0]  last_toff,
   input  logic [23:0]  last_sigma2,
   input  logic [15:0]  format_count,
+  output logic         format_clear,
   output logic         win_req,
   output logic         win_we,
   output logic [3:0]   win_node,
@@ -116,6 +117,7 @@
   assign write_commit = execute && cmd_write && cmd_index == REG_COMMIT;
   assign write_hold = execute && cmd_write && cmd_index == REG_HOLD;
   assign write_valid = execute && cmd_write && cmd_index == REG_VALID;
+  assign format_clear = execute && cmd_write && cmd_index == REG_FORMAT_COUNT;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ubr_ctl.sv
+++ b/rtl/ubr_ctl.sv
@@ -14,6 +14,7 @@
   input  logic             bt_cut,
   input  logic             ev_abort,
   input  logic             ev_format,
+  input  logic             format_clear,
   input  logic             phi_valid,
   input  logic             post_early,
   input  logic             upd_done,
@@ -238,7 +239,10 @@
         last_node <= burst_node_q;
       end
 
-      if (ev_format && format_count != 16'hFFFF) begin
+      // A malformed symbol in the cycle of a software clear is not counted.
+      if (format_clear) begin
+        format_count <= 16'd0;
+      end else if (ev_format && format_count != 16'hFFFF) begin
         format_count <= format_count + 16'd1;
       end
     end
