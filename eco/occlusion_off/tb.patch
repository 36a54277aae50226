diff -ru a/tb/omr_tb.sv b/tb/omr_tb.sv
--- a/tb/omr_tb.sv	2026-12-22 18:43:01.249426691 +0000
+++ b/tb/omr_tb.sv	2026-12-22 19:24:09.912167570 +0000
@@ -10,7 +10,7 @@
 
   localparam int MAX_FRAMES  = 64;
   localparam int MAX_CONFIGS = 16;
-  localparam int MAX_LINES   = 512;
+  localparam int MAX_LINES   = 1024;
   localparam int GUIDE_SIZE  = 128 * MAX_LINES;
   localparam int LUMA_SIZE   = 32 * MAX_LINES;
   localparam int LABEL_SIZE  = 2 * MAX_LINES;
@@ -20,8 +20,11 @@
   localparam int GUIDE     = 2;
   localparam int LABEL     = 3;
 
-  localparam logic [11:0] CONTROL = 12'h000;
-  localparam logic [11:0] STATUS  = 12'h004;
+  localparam logic [11:0] CONTROL    = 12'h000;
+  localparam logic [11:0] STATUS     = 12'h004;
+  localparam logic [11:0] MATCH_GAIN = 12'h010;
+
+  localparam int OCCLUSION_OFF = 8;
 
   localparam logic [31:0] COMMIT = 32'h1;
   localparam logic [31:0] FLUSH  = 32'h2;
@@ -69,6 +72,16 @@
   localparam int RACE_READS  = 6;
   localparam int RACE_CHECKS = 4;
 
+  // COMMIT races in the config run: latest release of a race frame's first
+  // item, in clk edges after the pclk edge that begins the COMMIT write, and
+  // the frame pairs of the case. A window of 128 takes 7 bisection steps,
+  // which with the two ends and two trials on each luma stream make 13.
+  localparam int COMMIT_WINDOW = 128;
+  localparam int COMMIT_PAIRS  = 13;
+
+  // The bench runs from the project root, and the ECO copy holds its cases
+  localparam string CASES_FOLDER = "build/eco/occlusion_off/src/tests/cases";
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -142,10 +155,12 @@
   logic [31:0] guide_words     [GUIDE_SIZE];
   logic [63:0] label_words     [LABEL_SIZE];
   logic [8:0]  mask_bytes      [GUIDE_SIZE];   // bit 8 set where mask.hex left the word unfilled
+  logic [8:0]  decision_bytes  [GUIDE_SIZE];   // masks before OCCLUSION_OFF, as decision.hex gives them
 
   int frames;
   int segments;
   int config_count;
+  bit occlusion_case;
   int preamble  [4];
   int base      [4][MAX_FRAMES + 1];
   int mask_base [MAX_FRAMES + 1];
@@ -192,6 +207,12 @@
   int last_progress;
   int cycle_limit;
 
+  int race_other [MAX_FRAMES];   // the set that a race frame may take instead of its own
+  int race_taken [MAX_FRAMES];
+  int cover_checked;
+  int uncover_checked;
+  logic [31:0] match_gain_register;
+
   // ==========================================================================
   // Helpers
   // ==========================================================================
@@ -249,6 +270,27 @@
     return last;
   endfunction
 
+  function automatic bit occlusion_off(int c);
+    return configs[7 * c + 2][OCCLUSION_OFF];
+  endfunction
+
+  // Mask of pixel INDEX under configuration C
+  function automatic logic [7:0] decided_mask(int index, int c);
+    logic [7:0] decision = decision_bytes[index][7:0];
+    if (occlusion_off(c) && decision[7]) return {2'd1, decision[5:0]};
+    return decision;
+  endfunction
+
+  function automatic bit field_alone_differs(int a, int b);
+    for (int r = 0; r < 7; r++)
+      if ((configs[7 * a + r] ^ configs[7 * b + r]) != (r == 2 ? 32'h1 << OCCLUSION_OFF : 32'h0)) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic int frame_set(int f);
+    return race_taken[f] >= 0 ? race_taken[f] : int'(frame_config[f]);
+  endfunction
+
   function automatic string mask_place(int index);
     int f = frame_of_mask(index);
     int local_index = index - mask_base[f];
@@ -316,7 +358,7 @@
   // ==========================================================================
 
   task automatic load_case();
-    string folder = {"tests/cases/", test, "/"};
+    string folder = {CASES_FOLDER, "/", test, "/"};
     int hb_total = 0;
 
     foreach (summary[i]) summary[i] = '1;
@@ -329,6 +371,7 @@
     foreach (guide_words[i]) guide_words[i] = '1;
     foreach (label_words[i]) label_words[i] = '1;
     foreach (mask_bytes[i]) mask_bytes[i] = '1;
+    foreach (decision_bytes[i]) decision_bytes[i] = '1;
 
     $readmemh({folder, "summary.hex"}, summary);
     if (summary[0] == '1 || summary[7] != 0)
@@ -395,6 +438,17 @@
     if (configs[7 * config_count - 1] == '1 || configs[7 * config_count] != '1)
       fail("configs.hex does not hold the stated number of configurations");
 
+    // Decisions, where some configuration sets OCCLUSION_OFF
+    occlusion_case = 1'b0;
+    for (int c = 0; c < config_count; c++)
+      if (occlusion_off(c)) occlusion_case = 1'b1;
+    if (occlusion_case) begin
+      $readmemh({folder, "decision.hex"}, decision_bytes);
+      if (decision_bytes[mask_base[frames] - 1][8] || !decision_bytes[mask_base[frames]][8])
+        fail("decision.hex does not hold the stated number of decisions");
+      check_decisions();
+    end
+
     // Unmarked opening items, and segments that open on a marked item
     for (int s = 0; s < 4; s++)
       for (int i = 0; i < preamble[s]; i++)
@@ -411,6 +465,34 @@
     $display("omr_tb: test %s, %0d frames, %0d segments, %0d masks", test, frames, segments, mask_base[frames]);
   endtask
 
+  // The masks follow from the decisions, and OCCLUSION_OFF shows wherever a
+  // frame meets its neighbours: each frame has a cover or uncover decision in
+  // its first and its last line, and a frame whose set has the field has both.
+  task automatic check_decisions();
+    int labels [4];
+    bit first_line;
+    bit last_line;
+    for (int f = 0; f < frames; f++) begin
+      labels     = '{0, 0, 0, 0};
+      first_line = 1'b0;
+      last_line  = 1'b0;
+      for (int i = mask_base[f]; i < mask_base[f + 1]; i++) begin
+        if (mask_bytes[i][7:0] != decided_mask(i, frame_config[f]))
+          fail($sformatf("mask.hex holds %02h for %s, but decision %02h under configuration %0d gives %02h",
+                         mask_bytes[i][7:0], mask_place(i), decision_bytes[i][7:0], frame_config[f],
+                         decided_mask(i, frame_config[f])));
+        labels[decision_bytes[i][7:6]]++;
+        if (decision_bytes[i][7] && i < mask_base[f] + 128) first_line = 1'b1;
+        if (decision_bytes[i][7] && i >= mask_base[f + 1] - 128) last_line = 1'b1;
+      end
+      if (!first_line || !last_line)
+        fail($sformatf("frame %0d of the case has no cover or uncover decision in its first or last line", f));
+      if (occlusion_off(frame_config[f]) && (labels[2] == 0 || labels[3] == 0))
+        fail($sformatf("frame %0d of the case sets OCCLUSION_OFF with %0d cover and %0d uncover decisions", f,
+                       labels[2], labels[3]));
+    end
+  endtask
+
   // ==========================================================================
   // Stream sources and mask checker
   // ==========================================================================
@@ -479,9 +561,16 @@
       mask_bytes[index] = {1'b0, mask_data};
     else if (learned_frame >= 0 && f > learned_frame)
       mask_bytes[index] = mask_bytes[index - mask_base[f] + mask_base[learned_frame]];
+    if (race_other[f] >= 0 && race_taken[f] < 0 &&
+        decided_mask(index, race_other[f]) != decided_mask(index, frame_config[f]))
+      take_race_set(f, index);
     if (mask_data != mask_bytes[index][7:0])
       fail($sformatf("mask of %s in segment %0d is %02h, expected %02h", mask_place(index),
                      segment_of(f), mask_data, mask_bytes[index][7:0]));
+    if (occlusion_case && occlusion_off(frame_set(f)) && decision_bytes[index][7]) begin
+      if (decision_bytes[index][6]) uncover_checked++;
+      else cover_checked++;
+    end
     if (index == mask_base[f + 1] - 1) last_launch[f] = cycle - 1 - PIPELINE_EDGES;
 
     // Launch and latency, from guide pixel (x, y+1)
@@ -513,6 +602,15 @@
     mask_next++;
   endtask
 
+  // The first mask of a race frame that differs between its two sets tells
+  // which one the frame took, and the whole frame is then held to it
+  task automatic take_race_set(int f, int index);
+    race_taken[f] = int'(frame_config[f]);
+    if (mask_data != decided_mask(index, race_other[f])) return;
+    race_taken[f] = race_other[f];
+    for (int i = index; i < mask_base[f + 1]; i++) mask_bytes[i] = {1'b0, decided_mask(i, race_other[f])};
+  endtask
+
   function automatic string stream_places();
     string text = "";
     int f;
@@ -656,6 +754,14 @@
   task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 1'b0);
     logic [31:0] unused;
     apb_transfer(1'b1, address, data, unused, error_expected);
+    if (address[11:2] == MATCH_GAIN[11:2]) match_gain_register = data & 32'h0000_01FF;
+  endtask
+
+  task automatic check_match_gain(string when);
+    logic [31:0] data;
+    read_register(MATCH_GAIN, data);
+    if (data != match_gain_register)
+      fail($sformatf("MATCH_GAIN reads %08h %s, expected %08h", data, when, match_gain_register));
   endtask
 
   task automatic read_status(output logic [31:0] status);
@@ -725,6 +831,8 @@
     #3;
     rst_n   = 1'b1;
     presetn = 1'b1;
+    match_gain_register = CONFIG_RESET[2];
+    check_match_gain("in the first cycle after power-up");
     repeat (4) @(posedge pclk);
     // SWITCHED has no stated value before the first COMMIT
     read_status(status);
@@ -766,8 +874,9 @@
     #(0.4 * period_ns);
     rst_n   = 1'b1;
     presetn = 1'b1;
-    registers_hold = -1;
-    committed      = -1;
+    registers_hold      = -1;
+    committed           = -1;
+    match_gain_register = CONFIG_RESET[2];
   endtask
 
   task automatic leave_test_mode();
@@ -789,12 +898,12 @@
     repeat (6) @(posedge pclk);
     #3;
     presetn = 1'b1;
-    registers_hold = -1;
+    registers_hold      = -1;
+    match_gain_register = CONFIG_RESET[2];
   endtask
 
   // APB reset while apb_ready is high, then an access in the first cycle after release
   task automatic apb_reset_in_transfer();
-    logic [31:0] data;
     int edges = 0;
 
     @(posedge pclk);
@@ -821,11 +930,10 @@
     repeat (6) @(posedge pclk);
     #3;
     presetn = 1'b1;
-    registers_hold = -1;
+    registers_hold      = -1;
+    match_gain_register = CONFIG_RESET[2];
 
-    read_register(CONFIG_ADDRESS[0], data);
-    if (data != CONFIG_RESET[0])
-      fail($sformatf("the first access after APB reset read %08h, expected %08h", data, CONFIG_RESET[0]));
+    check_match_gain("in the first cycle after APB reset");
     check_register_defaults("after APB reset");
     expect_status(BUSY, 1'b0, "after APB reset alone");
   endtask
@@ -918,7 +1026,8 @@
     logic [31:0] status;
     int c [5];
 
-    if (frames != 5 || segments != 1) fail("case config must hold five frames in one segment");
+    if (segments != 2 || segment_end(0) != 5)
+      fail("case config must hold five frames in segment 0 and the COMMIT races in segment 1");
     for (int f = 0; f < 5; f++) c[f] = frame_config[f];
     if (c[0] == c[1] || c[1] == c[2] || c[2] != c[3] || c[3] == c[4])
       fail("case config must use configurations A, B, C, C, D");
@@ -958,6 +1067,137 @@
 
     finish_segment(0);
     expect_status(SWITCHED, 1'b1, "after frame 4 has launched masks with configuration D");
+
+    commit_races();
+  endtask
+
+  // ==========================================================================
+  // COMMIT races
+  // ==========================================================================
+
+  // A race frame opens on one stream DELAY clk edges after the pclk edge that
+  // begins a COMMIT write, every other stream held until the frame has opened
+  // and the command is done. The frame must take either the set in force
+  // before or the COMMIT's, whole, and the frame after it the COMMIT's.
+  task automatic commit_race(input int race, input int opener, input int delay, output bit took_commit,
+                             output int opened);
+    int start;
+    int setup;
+    int done;
+
+    write_config(frame_config[race]);
+    @(posedge pclk);
+    start = cycle;
+    fork
+      begin
+        command(COMMIT);
+        done = cycle;
+      end
+      begin
+        @(posedge pclk);
+        setup = cycle;
+      end
+      begin
+        repeat (delay) @(posedge clk);
+        #(0.1 * period_ns);
+        limit[opener] = base[opener][race + 1];
+      end
+    join
+    committed = frame_config[race];
+    wait (position[opener] > base[opener][race]);
+    hold_all(race + 2);
+
+    wait_sources(race + 2);
+    poll_status(LINE_PENDING, 1'b1, $sformatf("frame %0d to enter in full", race + 1));
+    command(FLUSH);
+    wait_masks(mask_base[race + 2]);
+    expect_status(SWITCHED, 1'b1, $sformatf("after frame %0d has launched masks with the set of a COMMIT race", race + 1));
+
+    opened      = first_transfer[opener][race] - start;
+    took_commit = race_taken[race] == int'(frame_config[race]);
+    if (race_taken[race] < 0) fail($sformatf("race frame %0d has no mask that tells its set", race));
+    if (took_commit && first_transfer[opener][race] <= setup)
+      fail($sformatf("frame %0d took the set of a COMMIT whose write began after %s opened the frame", race,
+                     stream_name(opener)));
+    if (!took_commit && first_transfer[opener][race] > done)
+      fail($sformatf("frame %0d kept the set in force, though %s opened it after the COMMIT was done", race,
+                     stream_name(opener)));
+  endtask
+
+  // The edge at which a COMMIT arrives in clk is not seen at the ports, so the
+  // delay is bisected down to two label releases one edge apart, the earlier
+  // keeping the old set and the later taking the new one. One of the two meets
+  // the arrival in the same cycle. Both luma streams then repeat the pair.
+  task automatic commit_races();
+    int first = segment_first[1];
+    int pair;
+    int early = 0;
+    int late  = COMMIT_WINDOW;
+    int middle;
+    int opened;
+    int opened_early;
+    int opened_late;
+    bit took_commit;
+
+    if (frames - first != 2 * COMMIT_PAIRS)
+      fail($sformatf("case config must hold %0d COMMIT race frames in segment 1", 2 * COMMIT_PAIRS));
+    for (int f = first; f < frames; f += 2) begin
+      race_other[f] = frame_config[f == first ? f + 2 : f - 2];
+      if (frame_config[f + 1] != frame_config[f] || !field_alone_differs(race_other[f], frame_config[f]))
+        fail("case config must alternate, pair by pair, two sets that differ in OCCLUSION_OFF alone");
+    end
+
+    core_reset_assert(1'b0);
+    repeat (20) @(posedge clk);
+    core_reset_release();
+    repeat (50) @(posedge clk);
+    gap_style = GAPS_NONE;
+    place_sources(first);
+    hold_all(first);
+    commit_config(race_other[first]);
+    mask_next  = mask_base[first];
+    mask_end   = mask_base[frames];
+    ports_open = 1'b1;
+    command(START);
+    repeat (4) @(posedge pclk);
+    expect_status(RUNNING, 1'b1, "after START");
+
+    // Ends of the window, then the bisection
+    commit_race(first, LABEL, early, took_commit, opened_early);
+    if (took_commit) fail("a frame opened before the COMMIT write began took its set");
+    commit_race(first + 2, LABEL, late, took_commit, opened_late);
+    if (!took_commit) fail($sformatf("a frame opened %0d edges after a COMMIT write began kept the old set", opened_late));
+    pair = 2;
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      commit_race(first + 2 * pair, LABEL, middle, took_commit, opened);
+      pair++;
+      if (took_commit) begin
+        late        = middle;
+        opened_late = opened;
+      end else begin
+        early        = middle;
+        opened_early = opened;
+      end
+    end
+    if (opened_late != opened_early + 1)
+      fail($sformatf("label opened the last race frame with the old set %0d edges after the COMMIT write began, and the first with the new one %0d",
+                     opened_early, opened_late));
+
+    for (int s = LUMA_PREV; s <= LUMA_NEXT; s++) begin
+      commit_race(first + 2 * pair, s, early, took_commit, opened);
+      pair++;
+      if (took_commit || opened != opened_early)
+        fail($sformatf("%s opened a race frame %0d edges after the COMMIT write began and it took the %s set, unlike label at %0d",
+                       stream_name(s), opened, took_commit ? "new" : "old", opened_early));
+      commit_race(first + 2 * pair, s, late, took_commit, opened);
+      pair++;
+      if (!took_commit || opened != opened_late)
+        fail($sformatf("%s opened a race frame %0d edges after the COMMIT write began and it took the %s set, unlike label at %0d",
+                       stream_name(s), opened, took_commit ? "new" : "old", opened_late));
+    end
+    $display("omr_tb: frames opened %0d and %0d clk edges after the COMMIT write began took the old and the new set",
+             opened_early, opened_late);
   endtask
 
   task automatic run_resets();
@@ -965,7 +1205,8 @@
     int last;
     logic [31:0] status;
 
-    if (segments != 2) fail("case resets must hold two segments");
+    if (segments != 3 || segment_end(1) - segment_first[1] != 2)
+      fail("case resets must hold three segments, the second of two frames");
     first = segment_first[1];
     last  = segment_end(1);
 
@@ -976,7 +1217,7 @@
     wait (position[GUIDE] >= base[GUIDE][0] + (base[GUIDE][1] - base[GUIDE][0]) / 2);
     core_reset_assert(1'b1);
     place_sources(first);
-    hold_all(next_change(first, last));
+    hold_all(first + 1);
     repeat (4) @(posedge pclk);
     read_status(status);
     if (!status[CORE_RESET]) fail("STATUS.CORE_RESET is clear while the core reset is asserted");
@@ -985,6 +1226,7 @@
       fail($sformatf("a CONTROL write during core reset took %0d edges of the access phase", apb_last_edges));
     repeat (2) @(posedge pclk);
     core_reset_release();
+    check_match_gain("in the first cycle after a core reset");
 
     // Valid offered from the first cycle, no transfer before START
     repeat (150) @(posedge clk);
@@ -999,11 +1241,26 @@
     wait (position[GUIDE] >= base[GUIDE][first] + (base[GUIDE][first + 1] - base[GUIDE][first]) / 2);
     apb_reset_in_transfer();
 
+    // The next frame opens after the APB reset, with the set the core holds
+    hold_all(last);
     feed(1, first);
     finish_segment(1);
     control_waits();
     start_after_reset();
     reload_races();
+
+    // The committed set, kept through the APB reset, comes back with the reload
+    first = segment_first[2];
+    core_reset_assert(1'b0);
+    repeat (20) @(posedge clk);
+    core_reset_release();
+    check_match_gain("in the first cycle after a core reset that follows an APB reset");
+    repeat (50) @(posedge clk);
+    place_sources(first);
+    hold_all(frames);
+    begin_segment(2);
+    feed(2, first);
+    finish_segment(2);
   endtask
 
   // With no command written since a core reset, BUSY can only be the reload,
@@ -1134,6 +1391,7 @@
 
     // Register access and a COMMIT in test mode, pclk left running
     enter_test_mode();
+    check_match_gain("in the first cycle after reset in test mode");
     check_register_defaults("after reset in test mode");
     write_register(CONFIG_ADDRESS[1], 32'h0000_005A);
     read_register(CONFIG_ADDRESS[1], data);
@@ -1156,11 +1414,15 @@
     write_register(CONFIG_ADDRESS[1], 32'hFFFF_FFFF);
     read_register(CONFIG_ADDRESS[1], data);
     if (data != 32'h0000_00FF) fail($sformatf("EDGE_GAIN reads %08h after writing all ones", data));
+    write_register(MATCH_GAIN, 32'hFFFF_FFFF);
+    read_register(MATCH_GAIN, data);
+    if (data != 32'h0000_01FF) fail($sformatf("MATCH_GAIN reads %08h after writing all ones", data));
     registers_hold = -1;
 
     // APB reset alone after one commit
     commit_config(frame_config[0]);
     apb_reset_pulse();
+    check_match_gain("in the first cycle after APB reset");
     expect_status(BUSY, 1'b0, "after APB reset alone");
     check_register_defaults("after APB reset");
 
@@ -1176,6 +1438,7 @@
     command(COMMIT | FLUSH | START);
     committed = other;
     apb_reset_pulse();
+    check_match_gain("in the first cycle after APB reset");
     expect_status(BUSY, 1'b0, "after APB reset alone");
     check_register_defaults("after APB reset");
     if (last > 1) hold_all(next_change(1, last));
@@ -1199,6 +1462,7 @@
     core_reset_assert(1'b0);
     repeat (20) @(posedge clk);
     core_reset_release();
+    check_match_gain("in the first cycle after a core reset");
     repeat (100) @(posedge clk);
 
     // COMMIT during a core reset, after another set has reached the core.
@@ -1212,6 +1476,7 @@
     commit_config(kept);
     write_config(other);
     core_reset_release();
+    check_match_gain("in the first cycle after a core reset");
     repeat (100) @(posedge clk);
 
     place_sources(first);
@@ -1353,6 +1618,11 @@
     end
     if (test == "heights" && idle_before_last_driven != 0)
       fail($sformatf("%0d idle cycles between passes with every input valid", idle_before_last_driven));
+    if (occlusion_case) begin
+      $display("omr_tb: %0d cover and %0d uncover decisions checked as background", cover_checked, uncover_checked);
+      if (cover_checked == 0 || uncover_checked == 0)
+        fail("the run sets OCCLUSION_OFF but checked no cover or no uncover decision under it");
+    end
 
     $display("omr_tb: %0d masks checked, %0d with latency (largest %0d), %0d edges", masks_seen, latency_count,
              latency_max, cycle);
@@ -1498,7 +1768,12 @@
     foreach (guide_gap[i]) guide_gap[i] = 0;
     foreach (first_transfer[i, j]) first_transfer[i][j] = -1;
     foreach (last_launch[i]) last_launch[i] = -1;
-    learned_frame = -1;
+    foreach (race_other[i]) race_other[i] = -1;
+    foreach (race_taken[i]) race_taken[i] = -1;
+    learned_frame       = -1;
+    cover_checked       = 0;
+    uncover_checked     = 0;
+    match_gain_register = CONFIG_RESET[2];
 
     period_ns = 1.0;
     test      = "workload";
