--- a/tb/omr_tb.sv
+++ d/tb/omr_tb.sv
@@ -72,6 +72,17 @@
   localparam int RACE_READS  = 6;
   localparam int RACE_CHECKS = 4;
 
+  // Withdrawn first items in the config run: edges for which a source offers
+  // the first item of a frame, while frame F-2 holds the slot, before it drops
+  // valid
+  localparam int WITHDRAW_EDGES = 10;
+
+  // Guide pixel (0, 0) offered and withdrawn in the config run, during a
+  // flush pass and once with none. The offer in the pass begins when its
+  // first mask leaves, some 15 cycles into its 128, and must end before the
+  // pass does.
+  localparam int FLUSH_OFFER_EDGES = 20;
+
   // COMMIT races in the config run: latest release of a race frame's first
   // item, in clk edges after the pclk edge that begins the COMMIT write, and
   // the frame pairs of the case. A window of 128 takes 7 bisection steps,
@@ -79,8 +90,8 @@
   localparam int COMMIT_WINDOW = 128;
   localparam int COMMIT_PAIRS  = 13;
 
-  // The bench runs from the project root, and the ECO copy holds its cases
-  localparam string CASES_FOLDER = "build/eco/occlusion_off/src/tests/cases";
+  // The bench runs from the project root, and the patched copy holds its cases
+  localparam string CASES_FOLDER = "build/bench/src/tests/cases";
 
   // ==========================================================================
   // Design under test
@@ -177,6 +188,7 @@
   int          gap_style;
   bit          late_labels;
   int          late_limit;
+  bit          withdrawn [4];
 
   bit ports_open;
   bit mask_armed;
@@ -661,6 +673,7 @@
         idle[s]--;
       if (!offering && idle[s] == 0 && position[s] < offer_limit(s))
         offering = 1'b1;
+      if (withdrawn[s]) offering = 1'b0;
       offer_valid[s] <= offering;
       offer_data[s]  <= item(s, position[s]);
     end
@@ -1069,6 +1082,8 @@
     expect_status(SWITCHED, 1'b1, "after frame 4 has launched masks with configuration D");
 
     commit_races();
+    withdraw_cases();
+    seek_flush_cases();
   endtask
 
   // ==========================================================================
@@ -1200,6 +1215,298 @@
              opened_early, opened_late);
   endtask
 
+  // ==========================================================================
+  // Withdrawn first items
+  // ==========================================================================
+
+  // Copy of case frame SOURCE after the last frame, its masks those of set C
+  task automatic append_frame(int source, int c);
+    int f = frames;
+    int rows = frame_rows[source];
+
+    if (f >= MAX_FRAMES || base[LUMA_PREV][f] + 256 * rows > LUMA_SIZE || base[GUIDE][f] + 1024 * rows > GUIDE_SIZE ||
+        base[LABEL][f] + 16 * rows > LABEL_SIZE)
+      fail("the bench has no room for the withdraw frames");
+    frame_rows[f]   = rows;
+    frame_config[f] = c;
+    base[LUMA_PREV][f + 1] = base[LUMA_PREV][f] + 256 * rows;
+    base[LUMA_NEXT][f + 1] = base[LUMA_NEXT][f] + 256 * rows;
+    base[GUIDE][f + 1]     = base[GUIDE][f] + 1024 * rows;
+    base[LABEL][f + 1]     = base[LABEL][f] + 16 * rows;
+    mask_base[f + 1]       = mask_base[f] + 1024 * rows;
+
+    for (int i = 0; i < 256 * rows; i++) begin
+      luma_prev_words[base[LUMA_PREV][f] + i] = luma_prev_words[base[LUMA_PREV][source] + i];
+      luma_next_words[base[LUMA_NEXT][f] + i] = luma_next_words[base[LUMA_NEXT][source] + i];
+    end
+    for (int i = 0; i < 1024 * rows; i++)
+      guide_words[base[GUIDE][f] + i] = guide_words[base[GUIDE][source] + i];
+    for (int i = 0; i < 16 * rows; i++)
+      label_words[base[LABEL][f] + i] = label_words[base[LABEL][source] + i];
+    for (int i = mask_base[f]; i < mask_base[f + 1]; i++) begin
+      decision_bytes[i] = decision_bytes[i - mask_base[f] + mask_base[source]];
+      mask_bytes[i]     = {1'b0, decided_mask(i, c)};
+    end
+    frames++;
+  endtask
+
+  // Frame F opens on OPENER while F-2 holds the slot, with A committed before
+  // F-1 opens and B once the slot is free, or before that with B_EARLY. A
+  // withdrawn first item claims nothing, so F takes B when it is offered
+  // again; one left offered meets the free slot while A is in force.
+  task automatic withdraw_case(int f, int opener, bit withdraw, bit b_early, int a, int b);
+    int    offered;
+    string how  = withdraw ? "withdrawn" : "kept offered";
+    string when = b_early ? "before" : "after";
+
+    // Set A, then frame F-1 in full on luma and labels
+    commit_config(a);
+    for (int s = 0; s < 4; s++)
+      if (s != GUIDE) limit[s] = base[s][f];
+    for (int s = 0; s < 4; s++)
+      if (s != GUIDE) wait (position[s] >= base[s][f]);
+    if (position[GUIDE] != base[GUIDE][f - 1])
+      fail($sformatf("the guide is not held before line 0 of frame %0d", f - 1));
+
+    // First item of F while F-2 holds the slot
+    @(posedge clk);
+    #(0.1 * period_ns);
+    limit[opener] = base[opener][f] + 1;
+    repeat (WITHDRAW_EDGES + 1) @(posedge clk);
+    #(0.1 * period_ns);
+    withdrawn[opener] = withdraw;
+    @(posedge clk);
+    #(0.1 * period_ns);
+    if (position[opener] != base[opener][f])
+      fail($sformatf("%s took the first item of frame %0d while frame %0d held the slot", stream_name(opener), f, f - 2));
+    if (b_early) commit_config(b);
+
+    // Guide line 0 of F-1 launches the last pass of F-2
+    limit[GUIDE] = base[GUIDE][f];
+    wait_masks(mask_base[f - 1]);
+    if (!b_early) commit_config(b);
+
+    @(posedge clk);
+    #(0.1 * period_ns);
+    withdrawn[opener] = 1'b0;
+    offered = withdraw ? cycle + 1 : last_launch[f - 2];
+    wait (position[opener] > base[opener][f]);
+    $display("omr_tb: frame %0d opened by %s, first item %s, set %0d committed %s the slot freed, taken %0d edges after %s",
+             f, stream_name(opener), how, b, when, first_transfer[opener][f] - offered,
+             withdraw ? "it was offered again" : $sformatf("the last launch of frame %0d", f - 2));
+    hold_all(f + 1);
+    wait_sources(f + 1);
+  endtask
+
+  // Five cases on frames of two block rows copied from the COMMIT races. A
+  // clears OCCLUSION_OFF and B sets it, so the cover and uncover masks of a
+  // frame tell which set it took.
+  task automatic withdraw_cases();
+    int source  = segment_first[1];
+    int first   = frames;
+    int segment = segments;
+    int a       = frame_config[source];
+    int b       = frame_config[source + 2];
+    int opener  [5] = '{LABEL, LUMA_PREV, LUMA_NEXT, LABEL, LABEL};
+    bit withdraw[5] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
+    bit b_early [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
+
+    if (occlusion_off(a)) begin
+      a = b;
+      b = frame_config[source];
+    end
+    if (frame_rows[source] != 2 || !field_alone_differs(a, b))
+      fail("case config must hold race frames of two block rows in two sets that differ in OCCLUSION_OFF alone");
+    if (segments >= MAX_FRAMES) fail("the bench has no room for the withdraw segment");
+
+    append_frame(source, a);
+    for (int k = 0; k < 5; k++) begin
+      append_frame(source + 2 * k + 1, a);
+      append_frame(source + 2 * k + 2, withdraw[k] ? b : a);
+    end
+    segment_first[segment] = first;
+    segments++;
+
+    core_reset_assert(1'b0);
+    repeat (20) @(posedge clk);
+    core_reset_release();
+    repeat (50) @(posedge clk);
+    gap_style = GAPS_NONE;
+    place_sources(first);
+    hold_all(first + 1);
+    begin_segment(segment);
+    wait_sources(first + 1);
+
+    for (int k = 0; k < 5; k++) withdraw_case(first + 2 * k + 2, opener[k], withdraw[k], b_early[k], a, b);
+    finish_segment(segment);
+  endtask
+
+  // ==========================================================================
+  // First items offered before START and during a flush pass
+  // ==========================================================================
+
+  // OPENER offers the first item of frame F from before START, every other
+  // source held before F. The item is withdrawn in the cycle in which ready
+  // rises, after START has met it offered with the slot free, so F must take
+  // A although B is committed before the item comes again.
+  task automatic seek_case(int segment, int opener, int a, int b);
+    int f = segment_first[segment];
+    bit begun;
+
+    // A through the reload, the opener's item waiting at the port
+    if (committed != a) commit_config(a);
+    core_reset_assert(1'b0);
+    repeat (20) @(posedge clk);
+    core_reset_release();
+    repeat (50) @(posedge clk);
+    place_sources(f);
+    hold_all(f);
+    limit[opener] = base[opener][f] + 1;
+    repeat (4) @(posedge clk);
+    if (!offer_valid[opener] || port_ready[opener])
+      fail($sformatf("%s does not offer the first item of frame %0d with ready low before START", stream_name(opener), f));
+
+    // The source sees ready after the edge that raised it and must clear
+    // valid before the next edge, so the drop is made between edges here
+    // rather than by the source process.
+    begun = 1'b0;
+    fork
+      begin
+        begin_segment(segment);
+        begun = 1'b1;
+      end
+      while (!begun && !withdrawn[opener]) begin
+        @(posedge clk);
+        #(0.1 * period_ns);
+        if (port_ready[opener]) begin
+          withdrawn[opener]   = 1'b1;
+          offer_valid[opener] <= 1'b0;
+        end
+      end
+    join
+    if (!withdrawn[opener]) fail($sformatf("%s_ready did not rise after START", stream_name(opener)));
+    repeat (4) @(posedge clk);
+    if (position[opener] != base[opener][f])
+      fail($sformatf("%s took the first item of frame %0d after it was withdrawn", stream_name(opener), f));
+
+    // B, then the item again and frame F on every stream
+    commit_config(b);
+    @(posedge clk);
+    #(0.1 * period_ns);
+    withdrawn[opener] = 1'b0;
+    hold_all(f + 1);
+    finish_segment(segment);
+    expect_status(SWITCHED, 1'b0, $sformatf("after frame %0d has launched masks with the set before the last COMMIT", f));
+    $display("omr_tb: frame %0d opened by %s, first item offered before START and withdrawn as ready rose, set %0d committed before it came again",
+             f, stream_name(opener), b);
+  endtask
+
+  // Guide pixel (0, 0) at position[GUIDE], valid for FLUSH_OFFER_EDGES edges
+  // from the next edge but one, then low again
+  task automatic guide_offer();
+    withdrawn[GUIDE] = 1'b1;
+    limit[GUIDE]     = position[GUIDE] + 1;
+    @(posedge clk);
+    #(0.1 * period_ns);
+    withdrawn[GUIDE] = 1'b0;
+    repeat (FLUSH_OFFER_EDGES) @(posedge clk);
+    #(0.1 * period_ns);
+    withdrawn[GUIDE] = 1'b1;
+    @(posedge clk);
+  endtask
+
+  // Frame P in full leaves its last line pending for a FLUSH. While the
+  // flush pass runs, the guide offers pixel (0, 0) of Q, whose slot is free,
+  // and withdraws it, so Q takes A although B is committed before any stream
+  // opens it. R then gets the same offer with no pass running, and keeps B
+  // though A is committed after the offer.
+  task automatic flush_offer_case(int segment, int a, int b);
+    int p = segment_first[segment];
+    int q = p + 1;
+    int r = p + 2;
+    int left;
+
+    core_reset_assert(1'b0);
+    repeat (20) @(posedge clk);
+    core_reset_release();
+    repeat (50) @(posedge clk);
+    place_sources(p);
+    hold_all(q);
+    begin_segment(segment);
+    wait_sources(q);
+    poll_status(LINE_PENDING, 1'b1, $sformatf("frame %0d to enter in full", p));
+
+    // Offer begun once the pass's first mask has left
+    fork
+      command(FLUSH);
+      begin
+        wait (mask_next > mask_base[q] - 128);
+        guide_offer();
+        left = mask_base[q] - mask_next;
+      end
+    join
+    if (left <= PIPELINE_EDGES + 1)
+      fail($sformatf("the offer of guide pixel (0, 0) of frame %0d ended with only %0d masks of the flush pass to leave", q, left));
+    wait_masks(mask_base[q]);
+    if (position[GUIDE] != base[GUIDE][q])
+      fail($sformatf("the guide took pixel (0, 0) of frame %0d during the flush pass of frame %0d", q, p));
+
+    // B, then Q on every stream
+    commit_config(b);
+    withdrawn[GUIDE] = 1'b0;
+    hold_all(r);
+    wait_sources(r);
+    poll_status(LINE_PENDING, 1'b1, $sformatf("frame %0d to enter in full", q));
+    expect_status(SWITCHED, 1'b0, $sformatf("after frame %0d has launched masks with the set before the last COMMIT", q));
+    $display("omr_tb: guide pixel (0, 0) of frame %0d offered during the flush pass for %0d edges, %0d masks of the pass still to leave",
+             q, FLUSH_OFFER_EDGES, left);
+
+    // Control: the same offer on R with the last line of Q pending
+    guide_offer();
+    repeat (4) @(posedge clk);
+    if (position[GUIDE] != base[GUIDE][r])
+      fail($sformatf("the guide took pixel (0, 0) of frame %0d before its labels", r));
+    expect_status(LINE_PENDING, 1'b1, $sformatf("after an offer of pixel (0, 0) of frame %0d that was not taken", r));
+    commit_config(a);
+    withdrawn[GUIDE] = 1'b0;
+    hold_all(r + 1);
+    finish_segment(segment);
+    expect_status(SWITCHED, 1'b0, $sformatf("after frame %0d has launched masks with the set before the last COMMIT", r));
+  endtask
+
+  // Frames of two block rows copied from the COMMIT races, in the sets of
+  // the withdraw cases: a segment for each seek case and one of three frames
+  // for the flush offer
+  task automatic seek_flush_cases();
+    int source = segment_first[1];
+    int a      = frame_config[source];
+    int b      = frame_config[source + 2];
+    int first  = segments;
+    int opener [2] = '{LUMA_PREV, LABEL};
+
+    if (occlusion_off(a)) begin
+      a = b;
+      b = frame_config[source];
+    end
+    if (!field_alone_differs(a, b))
+      fail("case config must hold race frames in two sets that differ in OCCLUSION_OFF alone");
+    if (segments + 3 > MAX_FRAMES) fail("the bench has no room for the seek and flush segments");
+
+    for (int k = 0; k < 2; k++) begin
+      segment_first[first + k] = frames;
+      append_frame(source + 11 + k, a);
+    end
+    segment_first[first + 2] = frames;
+    append_frame(source + 13, a);
+    append_frame(source + 14, a);
+    append_frame(source + 15, b);
+    segments += 3;
+    gap_style = GAPS_NONE;
+
+    for (int k = 0; k < 2; k++) seek_case(first + k, opener[k], a, b);
+    flush_offer_case(first + 2, a, b);
+  endtask
+
   task automatic run_resets();
     int first;
     int last;
@@ -1739,6 +2046,7 @@
       position[s]    = 0;
       limit[s]       = 0;
       idle[s]        = 0;
+      withdrawn[s]   = 1'b0;
     end
 
     cycle                   = 0;
