diff -ru a/rtl/omr.sv b/rtl/omr.sv
--- a/rtl/omr.sv	2026-12-22 18:23:44.441429844 +0000
+++ b/rtl/omr.sv	2026-12-22 18:23:44.566418626 +0000
@@ -194,6 +194,7 @@
   logic [7:0]             stage2_edge_gain;
   omr_breakpoint_t [3:0]  stage4_breakpoint;
   logic [7:0]             stage9_match_gain;
+  logic                   stage13_occlusion_off;
   logic [11:0]            stage9_match_error_fg;
   logic [11:0]            stage9_match_error_bg;
   logic                   mask_valid_register;
@@ -251,6 +252,7 @@
     .stage2_edge_gain      (stage2_edge_gain),
     .stage4_breakpoint     (stage4_breakpoint),
     .stage9_match_gain     (stage9_match_gain),
+    .stage13_occlusion_off (stage13_occlusion_off),
     .stage9_match_error_fg (stage9_match_error_fg),
     .stage9_match_error_bg (stage9_match_error_bg),
     .mask_valid_register   (mask_valid_register)
@@ -634,6 +636,7 @@
     .match_error_fg (stage9_match_error_fg),
     .match_error_bg (stage9_match_error_bg),
     .match_gain     (stage9_match_gain),
+    .occlusion_off  (stage13_occlusion_off),
     .mask           (mask_data)
   );
 
diff -ru a/rtl/omr_apb_regs.sv b/rtl/omr_apb_regs.sv
--- a/rtl/omr_apb_regs.sv	2026-12-22 18:23:44.441590344 +0000
+++ b/rtl/omr_apb_regs.sv	2026-12-22 18:23:44.564053619 +0000
@@ -144,6 +144,7 @@
   logic [8:0]            block_rows;
   logic [7:0]            edge_gain;
   logic [7:0]            match_gain;
+  logic                  occlusion_off;
   omr_breakpoint_t [3:0] breakpoint;
   logic                  block_rows_clock;
   logic                  edge_gain_clock;
@@ -182,7 +183,8 @@
   );
 
   always_ff @(posedge match_gain_clock) begin
-    match_gain <= reset ? register_default.match_gain : write_data_q[7:0];
+    match_gain    <= reset ? register_default.match_gain : write_data_q[7:0];
+    occlusion_off <= reset ? register_default.occlusion_off : write_data_q[8];
   end
 
   for (genvar index = 0; index < 4; index++) begin : g_breakpoint
@@ -210,6 +212,7 @@
   assign registers.block_rows = block_rows;
   assign registers.edge_gain  = edge_gain;
   assign registers.match_gain = match_gain;
+  assign registers.occlusion_off = occlusion_off;
   assign registers.breakpoint = breakpoint;
 
   // --------------------------------------------------------------------------
@@ -255,7 +258,7 @@
       read_value[7:0] = edge_gain;
     end
     if (hit_match_gain) begin
-      read_value[7:0] = match_gain;
+      read_value[8:0] = {occlusion_off, match_gain};
     end
     for (int index = 0; index < 4; index++) begin
       if (hit_breakpoint[index]) begin
diff -ru a/rtl/omr_decision.sv b/rtl/omr_decision.sv
--- a/rtl/omr_decision.sv	2026-12-22 18:23:44.442068499 +0000
+++ b/rtl/omr_decision.sv	2026-12-22 18:23:44.566794449 +0000
@@ -9,6 +9,7 @@
   input  logic [11:0]      match_error_fg,
   input  logic [11:0]      match_error_bg,
   input  logic [7:0]       match_gain,
+  input  logic             occlusion_off,
   output logic [7:0]       mask
 );
 
@@ -154,13 +155,17 @@
 
   // No class sum exceeds T, so the score is at most 257 and the weight fits
   // in 6 bits.
+  // With OCCLUSION_OFF set for the pixel's frame, cover (2) and uncover (3)
+  // leave as background (1) with their weight (release 1.3).
   logic [14:0] weight_sum;
+  logic [1:0]  mask_label;
   logic [7:0]  stage14_mask;
 
   assign weight_sum = 15'(stage13_score) * 15'd63 + 15'd128;
+  assign mask_label = (occlusion_off & stage13_label[1]) ? 2'd1 : stage13_label;
 
   always_ff @(posedge clk) begin
-    stage14_mask <= {stage13_label, 6'(weight_sum >> 8)};
+    stage14_mask <= {mask_label, 6'(weight_sum >> 8)};
   end
 
   assign mask = stage14_mask;
diff -ru a/rtl/omr_frame_ctrl.sv b/rtl/omr_frame_ctrl.sv
--- a/rtl/omr_frame_ctrl.sv	2026-12-22 18:23:44.442180970 +0000
+++ b/rtl/omr_frame_ctrl.sv	2026-12-22 18:23:44.565730037 +0000
@@ -73,6 +73,7 @@
   output logic [7:0]             stage2_edge_gain,
   output omr_breakpoint_t [3:0]  stage4_breakpoint,
   output logic [7:0]             stage9_match_gain,
+  output logic                   stage13_occlusion_off,
   output logic [11:0]            stage9_match_error_fg,
   output logic [11:0]            stage9_match_error_bg,
   output logic                   mask_valid_register
@@ -606,11 +607,13 @@
   logic [1:0]                   copy_clock;
   logic [1:0][7:0]              copy_edge_gain;
   logic [1:0][7:0]              copy_match_gain;
+  logic [1:0]                   copy_occlusion_off;
   omr_breakpoint_t [1:0][3:0]   copy_breakpoint;
 
   for (genvar copy = 0; copy < 2; copy++) begin : g_copy
     logic [7:0]            edge_gain;
     logic [7:0]            match_gain;
+    logic                  occlusion_off;
     omr_breakpoint_t [3:0] breakpoint;
 
     omr_clock_gate u_copy_gate (
@@ -622,12 +625,14 @@
 
     always_ff @(posedge copy_clock[copy]) begin
       edge_gain  <= slot_config[copy].edge_gain;
-      match_gain <= slot_config[copy].match_gain;
-      breakpoint <= slot_config[copy].breakpoint;
+      match_gain    <= slot_config[copy].match_gain;
+      occlusion_off <= slot_config[copy].occlusion_off;
+      breakpoint    <= slot_config[copy].breakpoint;
     end
 
     assign copy_edge_gain[copy]  = edge_gain;
     assign copy_match_gain[copy] = match_gain;
+    assign copy_occlusion_off[copy] = occlusion_off;
     assign copy_breakpoint[copy] = breakpoint;
   end
 
@@ -667,6 +672,16 @@
   assign stage4_breakpoint   = copy_breakpoint[stage_select[4]];
   assign stage9_match_gain   = copy_match_gain[stage_select[9]];
 
+  // OCCLUSION_OFF is taken at stage 9 like MATCH_GAIN and carried with the
+  // pixel to stage 13, where the decision's label is loaded into the mask.
+  logic [13:10] stage_occlusion_off;
+
+  always_ff @(posedge clk) begin
+    stage_occlusion_off <= {stage_occlusion_off[12:10], copy_occlusion_off[stage_select[9]]};
+  end
+
+  assign stage13_occlusion_off = stage_occlusion_off[13];
+
   // --------------------------------------------------------------------------
   // Match error capture
   // --------------------------------------------------------------------------
diff -ru a/rtl/omr_pkg.sv b/rtl/omr_pkg.sv
--- a/rtl/omr_pkg.sv	2026-12-22 18:23:44.442595035 +0000
+++ b/rtl/omr_pkg.sv	2026-12-22 18:23:44.563121434 +0000
@@ -25,7 +25,9 @@
     logic [9:0] pos;
   } omr_breakpoint_t;
 
+  // OCCLUSION_OFF (MATCH_GAIN bit 8) came with release 1.3
   typedef struct packed {
+    logic                  occlusion_off;
     omr_breakpoint_t [3:0] breakpoint;
     logic [7:0]            match_gain;
     logic [7:0]            edge_gain;
@@ -33,6 +35,7 @@
   } omr_config_t;
 
   localparam omr_config_t CONFIG_DEFAULT = {
+    1'b0,
     8'd1,  8'd31,  10'd496,
     8'd4,  8'd95,  10'd240,
     8'd8,  8'd159, 10'd112,
