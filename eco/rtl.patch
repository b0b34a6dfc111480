diff -ru a/rtl/tru.sv b/rtl/tru.sv
--- a/rtl/tru.sv
+++ b/rtl/tru.sv
@@ -130,6 +130,7 @@
   logic [POS_W-1:0]              load_pos;
   logic [FREQ_W-1:0]             load_freq;
   logic                          load_clamp;
+  logic                          load_clamped;
   logic [ANGLE_W-1:0]            est_phi1;
   logic [ANGLE_W-1:0]            est_phi2;
   logic                          estimator_busy;
@@ -266,6 +267,7 @@
     .est_phi1      (est_phi1),
     .est_phi2      (est_phi2),
     .est_freq      (load_freq),
+    .est_clamped   (load_clamped),
     .est_pos       (load_pos),
     .loop_freq     (freq),
     .track_id      (fmt_track_id)
@@ -361,6 +363,7 @@
     .load_pos           (load_pos),
     .load_freq          (load_freq),
     .load_clamp         (load_clamp),
+    .load_clamped       (load_clamped),
     .est_phi1           (est_phi1),
     .est_phi2           (est_phi2),
     .estimator_busy     (estimator_busy),
diff -ru a/rtl/tru_axi_regs.sv b/rtl/tru_axi_regs.sv
--- a/rtl/tru_axi_regs.sv
+++ b/rtl/tru_axi_regs.sv
@@ -69,6 +69,7 @@
   input  logic [ANGLE_W-1:0]   est_phi1,
   input  logic [ANGLE_W-1:0]   est_phi2,
   input  logic [FREQ_W-1:0]    est_freq,
+  input  logic                 est_clamped,
   input  logic [POS_W-1:0]     est_pos,
   input  logic [FREQ_W-1:0]    loop_freq,
   input  logic [TRACK_W-1:0]   track_id
@@ -399,7 +400,8 @@
       ADDR_STATUS[11:2]: read_value = {27'd0, servo_served, tracking, state_code};
       ADDR_STICKY[11:2]: read_value = {26'd0, sticky};
       ADDR_EST_PHASE[11:2]: read_value = {est_phi2, est_phi1};
-      ADDR_EST_FREQ[11:2]: read_value = {8'd0, est_freq};
+      // Revision 1.1: bit 25 reads one, bit 24 is the estimate's clamp flag
+      ADDR_EST_FREQ[11:2]: read_value = {6'd0, 1'b1, est_clamped, est_freq};
       ADDR_EST_POS[11:2]: read_value = {8'd0, est_pos};
       ADDR_LOOP_FREQ[11:2]: read_value = {8'd0, loop_freq};
       ADDR_TRACK_ID[11:2]: read_value = {12'd0, track_id};
diff -ru a/rtl/tru_preamble_est.sv b/rtl/tru_preamble_est.sv
--- a/rtl/tru_preamble_est.sv
+++ b/rtl/tru_preamble_est.sv
@@ -31,6 +31,7 @@
   output logic [POS_W-1:0]                   load_pos,
   output logic [FREQ_W-1:0]                  load_freq,
   output logic                               load_clamp,
+  output logic                               load_clamped,
 
   // Status
   output logic [ANGLE_W-1:0]                 est_phi1,
@@ -235,11 +236,14 @@
     if (clk_reset) begin
       load_pos <= '0;
       load_freq <= '0;
+      load_clamped <= 1'b0;
       est_phi1 <= '0;
       est_phi2 <= '0;
     end else if (state == FINAL && acquire) begin
       load_pos <= POS_W'(position_wide >>> 12);
       load_freq <= freq_next;
+      // Revision 1.1: whether the estimate just written was clamped, also when its load is then dropped
+      load_clamped <= above_max || (below_min && !(bounds_crossed && at_max));
       est_phi1 <= phi1;
       est_phi2 <= phi2;
     end
