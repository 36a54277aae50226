diff -ru a/rtl/omr.sv b/rtl/omr.sv
--- a/rtl/omr.sv
+++ b/rtl/omr.sv
@@ -92,6 +92,8 @@
   logic         config_update;
   logic         config_is_commit;
   omr_config_t  config_data;
+  logic         committed_occlusion_off;
+  logic         config_occlusion_off;
   logic         flush_command;
   logic         start_command;
   logic [7:0]   status_core;
@@ -113,6 +115,7 @@
     .command_taken       (command_taken),
     .command_busy        (command_busy),
     .committed_set       (committed_set),
+    .committed_occlusion_off (committed_occlusion_off),
     .core_in_reset       (core_in_reset),
     .both_in_reset_clear (both_in_reset_clear),
     .core_status         (core_status)
@@ -129,12 +132,14 @@
     .command_taken       (command_taken),
     .command_busy        (command_busy),
     .committed_set       (committed_set),
+    .committed_occlusion_off (committed_occlusion_off),
     .core_in_reset       (core_in_reset),
     .both_in_reset_clear (both_in_reset_clear),
     .core_status         (core_status),
     .config_update       (config_update),
     .config_is_commit    (config_is_commit),
     .config_data         (config_data),
+    .config_occlusion_off (config_occlusion_off),
     .flush_command       (flush_command),
     .start_command       (start_command),
     .status_core         (status_core)
@@ -194,6 +199,7 @@
   logic [7:0]             stage2_edge_gain;
   omr_breakpoint_t [3:0]  stage4_breakpoint;
   logic [7:0]             stage9_match_gain;
+  logic                   stage13_occlusion_off;
   logic [11:0]            stage9_match_error_fg;
   logic [11:0]            stage9_match_error_bg;
   logic                   mask_valid_register;
@@ -205,6 +211,7 @@
     .config_update         (config_update),
     .config_is_commit      (config_is_commit),
     .config_data           (config_data),
+    .config_occlusion_off  (config_occlusion_off),
     .flush_command         (flush_command),
     .start_command         (start_command),
     .running               (running),
@@ -251,6 +258,7 @@
     .stage2_edge_gain      (stage2_edge_gain),
     .stage4_breakpoint     (stage4_breakpoint),
     .stage9_match_gain     (stage9_match_gain),
+    .stage13_occlusion_off (stage13_occlusion_off),
     .stage9_match_error_fg (stage9_match_error_fg),
     .stage9_match_error_bg (stage9_match_error_bg),
     .mask_valid_register   (mask_valid_register)
@@ -634,6 +642,7 @@
     .match_error_fg (stage9_match_error_fg),
     .match_error_bg (stage9_match_error_bg),
     .match_gain     (stage9_match_gain),
+    .occlusion_off  (stage13_occlusion_off),
     .mask           (mask_data)
   );
 
diff -ru a/rtl/omr_apb_regs.sv b/rtl/omr_apb_regs.sv
--- a/rtl/omr_apb_regs.sv
+++ b/rtl/omr_apb_regs.sv
@@ -21,6 +21,7 @@
   input  logic         command_taken,
   input  logic         command_busy,
   output omr_config_t  committed_set,
+  output logic         committed_occlusion_off,
   input  logic         core_in_reset,
   input  logic         both_in_reset_clear,
   input  logic [7:0]   core_status
@@ -144,6 +145,7 @@
   logic [8:0]            block_rows;
   logic [7:0]            edge_gain;
   logic [7:0]            match_gain;
+  logic                  occlusion_off;
   omr_breakpoint_t [3:0] breakpoint;
   logic                  block_rows_clock;
   logic                  edge_gain_clock;
@@ -181,8 +183,12 @@
     .gated_clk (match_gain_clock)
   );
 
+  // OCCLUSION_OFF came with release 1.3. It is kept beside the
+  // configuration set rather than in it, so that every register of the set
+  // keeps its name and bit in the release 1.2 netlist.
   always_ff @(posedge match_gain_clock) begin
-    match_gain <= reset ? register_default.match_gain : write_data_q[7:0];
+    match_gain    <= reset ? register_default.match_gain : write_data_q[7:0];
+    occlusion_off <= reset ? 1'b0 : write_data_q[8];
   end
 
   for (genvar index = 0; index < 4; index++) begin : g_breakpoint
@@ -230,7 +236,8 @@
   );
 
   always_ff @(posedge committed_clock) begin
-    committed_set <= registers;
+    committed_set           <= registers;
+    committed_occlusion_off <= occlusion_off;
   end
 
   // --------------------------------------------------------------------------
@@ -255,7 +262,7 @@
       read_value[7:0] = edge_gain;
     end
     if (hit_match_gain) begin
-      read_value[7:0] = match_gain;
+      read_value[8:0] = {occlusion_off, match_gain};
     end
     for (int index = 0; index < 4; index++) begin
       if (hit_breakpoint[index]) begin
diff -ru a/rtl/omr_config_sync.sv b/rtl/omr_config_sync.sv
--- a/rtl/omr_config_sync.sv
+++ b/rtl/omr_config_sync.sv
@@ -22,12 +22,14 @@
   output logic         command_taken,
   output logic         command_busy,
   input  omr_config_t  committed_set,
+  input  logic         committed_occlusion_off,
   output logic         core_in_reset,
   output logic         both_in_reset_clear,
   output logic [7:0]   core_status,
   output logic         config_update,
   output logic         config_is_commit,
   output omr_config_t  config_data,
+  output logic         config_occlusion_off,
   output logic         flush_command,
   output logic         start_command,
   input  logic [7:0]   status_core
@@ -201,7 +203,8 @@
   );
 
   always_ff @(posedge capture_clock) begin
-    config_data <= committed_set;
+    config_data          <= committed_set;
+    config_occlusion_off <= committed_occlusion_off;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/omr_decision.sv b/rtl/omr_decision.sv
--- a/rtl/omr_decision.sv
+++ b/rtl/omr_decision.sv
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
--- a/rtl/omr_frame_ctrl.sv
+++ b/rtl/omr_frame_ctrl.sv
@@ -13,6 +13,7 @@
   input  logic                   config_update,
   input  logic                   config_is_commit,
   input  omr_config_t            config_data,
+  input  logic                   config_occlusion_off,
   input  logic                   flush_command,
   input  logic                   start_command,
   output logic                   running,
@@ -73,6 +74,7 @@
   output logic [7:0]             stage2_edge_gain,
   output omr_breakpoint_t [3:0]  stage4_breakpoint,
   output logic [7:0]             stage9_match_gain,
+  output logic                   stage13_occlusion_off,
   output logic [11:0]            stage9_match_error_fg,
   output logic [11:0]            stage9_match_error_bg,
   output logic                   mask_valid_register
@@ -86,6 +88,7 @@
   logic        pending_valid;
   logic        pending_clock;
   omr_config_t pending_config;
+  logic        pending_occlusion_off;
 
   assign commit_arrives = config_update & config_is_commit;
 
@@ -107,7 +110,8 @@
   );
 
   always_ff @(posedge pending_clock) begin
-    pending_config <= config_data;
+    pending_config        <= config_data;
+    pending_occlusion_off <= config_occlusion_off;
   end
 
   // --------------------------------------------------------------------------
@@ -200,8 +204,11 @@
     end
   end
 
+  logic [1:0] slot_occlusion_off;
+
   for (genvar slot = 0; slot < 2; slot++) begin : g_slot
     omr_config_t slot_register;
+    logic        occlusion_off;
 
     omr_clock_gate u_slot_gate (
       .clk       (clk),
@@ -212,9 +219,11 @@
 
     always_ff @(posedge slot_clock[slot]) begin
       slot_register <= pending_config;
+      occlusion_off <= pending_occlusion_off;
     end
 
-    assign slot_config[slot] = slot_register;
+    assign slot_config[slot]        = slot_register;
+    assign slot_occlusion_off[slot] = occlusion_off;
   end
 
   // --------------------------------------------------------------------------
@@ -606,11 +615,13 @@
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
@@ -622,12 +633,14 @@
 
     always_ff @(posedge copy_clock[copy]) begin
       edge_gain  <= slot_config[copy].edge_gain;
-      match_gain <= slot_config[copy].match_gain;
-      breakpoint <= slot_config[copy].breakpoint;
+      match_gain    <= slot_config[copy].match_gain;
+      occlusion_off <= slot_occlusion_off[copy];
+      breakpoint    <= slot_config[copy].breakpoint;
     end
 
     assign copy_edge_gain[copy]  = edge_gain;
-    assign copy_match_gain[copy] = match_gain;
+    assign copy_match_gain[copy]    = match_gain;
+    assign copy_occlusion_off[copy] = occlusion_off;
     assign copy_breakpoint[copy] = breakpoint;
   end
 
@@ -667,6 +680,16 @@
   assign stage4_breakpoint   = copy_breakpoint[stage_select[4]];
   assign stage9_match_gain   = copy_match_gain[stage_select[9]];
 
+  // OCCLUSION_OFF is taken at stage 9 like MATCH_GAIN and carried with the
+  // pixel to stage 13, where the label is loaded into the mask register.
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
