--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -90,6 +90,7 @@
   logic [6:0]        edge3;
   logic [11:0]       marginal;
   logic [11:0]       rewrite;
+  logic              second_pass_marginal;
 
   // one clock gate per register address
   logic taps_enable;
@@ -166,9 +167,11 @@
     if (!hresetn) begin
       marginal <= SETTINGS_RESET.marginal;
       rewrite <= SETTINGS_RESET.rewrite;
+      second_pass_marginal <= SETTINGS_RESET.second_pass_marginal;
     end else begin
       marginal <= hwdata[11:0];
       rewrite <= hwdata[27:16];
+      second_pass_marginal <= hwdata[31];
     end
   end
 
@@ -186,6 +189,7 @@
     staged.edge3 = edge3;
     staged.marginal = marginal;
     staged.rewrite = rewrite;
+    staged.second_pass_marginal = second_pass_marginal;
   end
 
   // read data
@@ -197,7 +201,7 @@
         WORD_TAPS:   hrdata = {2'd0, tap3, 2'd0, tap2, 2'd0, tap1, 2'd0, tap0};
         WORD_OFFSET: hrdata = {29'd0, offset};
         WORD_BINS:   hrdata = {9'd0, edge3, 1'b0, edge2, 1'b0, edge1};
-        WORD_THRESH: hrdata = {4'd0, rewrite, 4'd0, marginal};
+        WORD_THRESH: hrdata = {second_pass_marginal, 3'd0, rewrite, 4'd0, marginal};
         WORD_STATUS: hrdata = {22'd0, status_core_ready, status_pending, 1'b0, status_generation};
         WORD_GRADED: hrdata = {8'd0, graded_framing_errors, graded_records};
         default:     hrdata = 32'd0;
--- a/rtl/grade_unit.sv
+++ b/rtl/grade_unit.sv
@@ -206,7 +206,7 @@
 
   assign low_bins = {1'b0, bin_count[0]} + {1'b0, bin_count[1]};
   assign rewrite = (unsat_final != 8'd0) || (bin_count[0] > settings.rewrite);
-  assign marginal = low_bins > {1'b0, settings.marginal};
+  assign marginal = (low_bins > {1'b0, settings.marginal}) || (settings.second_pass_marginal && second_pass);
   assign grade = rewrite ? 2'd2 : (marginal ? 2'd1 : 2'd0);
 
   // sequence numbers, one per half
--- a/rtl/vmg_pkg.sv
+++ b/rtl/vmg_pkg.sv
@@ -5,6 +5,7 @@
 
   // one committed set of settings, carried with a slot
   typedef struct packed {
+    logic              second_pass_marginal;
     logic [6:0]        generation;
     logic signed [5:0] tap3;
     logic signed [5:0] tap2;
@@ -19,6 +20,7 @@
   } settings_t;
 
   localparam settings_t SETTINGS_RESET = '{
+    second_pass_marginal: 1'b0,
     generation: 7'd0,
     tap3:       -6'sd2,
     tap2:       6'sd6,
