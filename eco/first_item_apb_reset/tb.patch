--- a/tb/omr_tb.sv
+++ e/tb/omr_tb.sv
@@ -36,9 +36,10 @@
   localparam int RUNNING      = 3;
   localparam int CORE_RESET   = 8;
 
-  localparam logic [11:0] CONFIG_ADDRESS [7] = '{12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C};
-  localparam logic [31:0] CONFIG_RESET   [7] = '{32'd270, 32'd32, 32'd16, 32'h10FF_0010, 32'h089F_0070,
-                                                 32'h045F_00F0, 32'h011F_01F0};
+  // Constants rather than parameters, because Icarus takes no array parameter
+  const logic [11:0] CONFIG_ADDRESS [7] = '{12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C};
+  const logic [31:0] CONFIG_RESET   [7] = '{32'd270, 32'd32, 32'd16, 32'h10FF_0010, 32'h089F_0070,
+                                            32'h045F_00F0, 32'h011F_01F0};
 
   // apb_ready rises at the second edge of the access phase, so the bench
   // sees the transfer complete at the third
@@ -60,7 +61,7 @@
   // started, so that the FLUSH and the first guide pixel of the next frame
   // land within a cycle of each other. Later races, where a case has more
   // frames, move to either side.
-  localparam int RACE_OFFSETS [4] = '{42, 43, 36, 50};
+  const int RACE_OFFSETS [4] = '{42, 43, 36, 50};
 
   // Frames of the least height at the end of the heights run
   localparam int SHORT_FRAMES = 6;
@@ -72,6 +73,17 @@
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
@@ -79,8 +91,17 @@
   localparam int COMMIT_WINDOW = 128;
   localparam int COMMIT_PAIRS  = 13;
 
-  // The bench runs from the project root, and the ECO copy holds its cases
-  localparam string CASES_FOLDER = "build/eco/occlusion_off/src/tests/cases";
+  // APB reset phase run. After a core reset the RELOAD launches at the third
+  // pclk edge after rst_n rises, two for the synchronizers and one for the
+  // launch, and a COMMIT at the second edge after its access phase begins.
+  localparam real PCLK_NS       = 10.0;
+  localparam int  RELOAD_EDGE   = 3;
+  localparam int  COMMIT_EDGE   = 2;
+  localparam int  SETTLE_READS  = 6;
+  localparam int  HANG_EDGES    = 100;
+
+  // The bench runs from the project root, and the patched copy holds its cases
+  localparam string CASES_FOLDER = "build/bench/src/tests/cases";
 
   // ==========================================================================
   // Design under test
@@ -177,6 +198,7 @@
   int          gap_style;
   bit          late_labels;
   int          late_limit;
+  bit          withdrawn [4];
 
   bit ports_open;
   bit mask_armed;
@@ -187,6 +209,7 @@
   int apb_last_edges;
   real apb_last_ns;
 
+  int earlier    [4];   // stream positions before the transfers of this edge
   int guide_time [GUIDE_SIZE];
   int guide_gap  [GUIDE_SIZE];
   int guide_idle;
@@ -207,6 +230,14 @@
   int last_progress;
   int cycle_limit;
 
+  string reset_scenario;
+  int    reset_phase_ps;
+  int    phase_step_ps;
+  int    phase_count;
+  bit    calibrate;
+  int    launch_edge;
+  real   launch_ns;   // the edge that launches the command, for the netlist probe
+
   int race_other [MAX_FRAMES];   // the set that a race frame may take instead of its own
   int race_taken [MAX_FRAMES];
   int cover_checked;
@@ -516,7 +547,7 @@
     if (wanted > late_limit) late_limit = wanted;
   endtask
 
-  task automatic guide_transfer(int index, int earlier [4]);
+  task automatic guide_transfer(int index);
     int f = frame_of(GUIDE, index);
     int local_index = index - base[GUIDE][f];
     int line = local_index / 128;
@@ -633,11 +664,10 @@
   endfunction
 
   always @(posedge clk) begin
-    int earlier [4];
     bit offering;
 
     cycle = cycle + 1;
-    earlier = position;
+    foreach (position[s]) earlier[s] = position[s];
     if (!offer_valid[GUIDE]) guide_idle++;
 
     if (late_labels && ports_open && offer_valid[GUIDE] && !port_ready[GUIDE])
@@ -650,7 +680,7 @@
         if (!ports_open)
           fail($sformatf("%s transferred an item while no START is in force", stream_name(s)));
         last_progress = cycle;
-        if (s == GUIDE) guide_transfer(position[s], earlier);
+        if (s == GUIDE) guide_transfer(position[s]);
         if (position[s] >= base[s][0] && frame_of(s, position[s]) < frames &&
             position[s] == base[s][frame_of(s, position[s])])
           first_transfer[s][frame_of(s, position[s])] = cycle;
@@ -661,6 +691,7 @@
         idle[s]--;
       if (!offering && idle[s] == 0 && position[s] < offer_limit(s))
         offering = 1'b1;
+      if (withdrawn[s]) offering = 1'b0;
       offer_valid[s] <= offering;
       offer_data[s]  <= item(s, position[s]);
     end
@@ -1069,6 +1100,8 @@
     expect_status(SWITCHED, 1'b1, "after frame 4 has launched masks with configuration D");
 
     commit_races();
+    withdraw_cases();
+    seek_flush_cases();
   endtask
 
   // ==========================================================================
@@ -1200,6 +1233,300 @@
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
+    string since;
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
+    since = $sformatf("the last launch of frame %0d", f - 2);
+    if (withdraw) since = "it was offered again";
+    $display("omr_tb: frame %0d opened by %s, first item %s, set %0d committed %s the slot freed, taken %0d edges after %s",
+             f, stream_name(opener), how, b, when, first_transfer[opener][f] - offered, since);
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
@@ -1717,6 +2044,172 @@
   endtask
 
   // ==========================================================================
+  // APB reset phase
+  // ==========================================================================
+
+  task automatic reset_phase_case();
+    string reset = "no APB reset";
+    frames           = 0;
+    segments         = 1;
+    config_count     = 1;
+    segment_first[0] = 0;
+    mask_base[0]     = 0;
+    if (!calibrate)
+      reset = $sformatf("presetn %0d ps before it, %0d phases %0d ps apart", reset_phase_ps, phase_count,
+                        phase_step_ps);
+    $display("omr_tb: test reset_phase, scenario %s, launch at pclk edge %0d, %s", reset_scenario, launch_edge, reset);
+  endtask
+
+  task automatic control_write_bounded(input logic [31:0] bits, output bit done);
+    int edges = 0;
+
+    @(posedge pclk);
+    #1;
+    apb_sel    = 1'b1;
+    apb_enable = 1'b0;
+    apb_write  = 1'b1;
+    apb_addr   = CONTROL;
+    apb_wdata  = bits;
+    @(posedge pclk);
+    #1;
+    apb_enable = 1'b1;
+    do begin
+      @(posedge pclk);
+      edges++;
+    end while (!apb_ready && edges < HANG_EDGES);
+    done           = apb_ready;
+    apb_last_edges = edges;
+    #1;
+    if (done) begin
+      apb_sel    = 1'b0;
+      apb_enable = 1'b0;
+    end
+  endtask
+
+  task automatic apb_reset_held();
+    presetn    = 1'b0;
+    apb_sel    = 1'b0;
+    apb_enable = 1'b0;
+    repeat (4) @(posedge pclk);
+    #3;
+    presetn             = 1'b1;
+    registers_hold      = -1;
+    match_gain_register = CONFIG_RESET[2];
+  endtask
+
+  task automatic settle_status(output logic [31:0] status, output int reads);
+    bit settled = 1'b0;
+    reads = 0;
+    while (reads < SETTLE_READS && !settled) begin
+      read_status(status);
+      reads++;
+      settled = !status[BUSY] && !status[CORE_RESET];
+    end
+  endtask
+
+  // presetn falls phase_ps before the pclk edge that launches a command and
+  // stays low for 4 pclk cycles. The launch must be sent whole or not at all,
+  // and then the RELOAD arrives and CONTROL writes complete. A phase that
+  // hangs is reported and the run goes on, so that one run sweeps many.
+  task automatic reset_phase_once(input int phase_ps, output bit passed);
+    logic [31:0] status;
+    logic [31:0] status_after;
+    int          reads;
+    int          reads_after;
+    bit          done;
+    string       where;
+
+    if (phase_ps <= -5000 || phase_ps >= 5000)
+      fail($sformatf("reset_phase takes a phase within half a pclk cycle, not %0d ps", phase_ps));
+    where = $sformatf("with presetn %0d ps before the %s launch", phase_ps, reset_scenario);
+    if (calibrate) where = $sformatf("with no APB reset at the %s launch", reset_scenario);
+    $display("omr_tb: reset_phase phase %0d ps", phase_ps);
+    launch_ns     = 0.0;
+    last_progress = cycle;
+
+    // START, streams held
+    ports_open = 1'b1;
+    command(START);
+    repeat (4) @(posedge pclk);
+    expect_status(RUNNING, 1'b1, "after START");
+
+    // RELOAD after a core reset of 10 clk cycles, or COMMIT of OCCLUSION_OFF.
+    // The reset is driven here, because core_reset_assert looks at the ports
+    // 1 ps after rst_n falls, sooner than a netlist with delays answers.
+    if (reset_scenario == "reload") begin
+      @(posedge pclk);
+      @(posedge clk);
+      #(0.4 * period_ns);
+      rst_n      = 1'b0;
+      ports_open = 1'b0;
+      repeat (9) @(posedge clk);
+      core_reset_release();
+    end else begin
+      write_register(MATCH_GAIN, CONFIG_RESET[2] | (32'h1 << OCCLUSION_OFF));
+      @(posedge pclk);
+      #1;
+      apb_sel    = 1'b1;
+      apb_enable = 1'b0;
+      apb_write  = 1'b1;
+      apb_addr   = CONTROL;
+      apb_wdata  = COMMIT;
+      @(posedge pclk);
+      #1;
+      apb_enable = 1'b1;
+    end
+    repeat (launch_edge - 1) @(posedge pclk);
+    launch_ns = $realtime + PCLK_NS;
+
+    if (calibrate) begin
+      if (reset_scenario == "control") begin
+        do @(posedge pclk); while (!apb_ready);
+        #1;
+        apb_sel    = 1'b0;
+        apb_enable = 1'b0;
+      end
+    end else begin
+      #(PCLK_NS - phase_ps / 1000.0);
+      apb_reset_held();
+    end
+
+    // STATUS clear within the bound, then a COMMIT that completes
+    settle_status(status, reads);
+    control_write_bounded(COMMIT, done);
+    passed = 1'b0;
+    if (!done) begin
+      apb_reset_held();
+      settle_status(status_after, reads_after);
+      $display("omr_tb: reset_phase phase %0d ps failed %s: STATUS reads %08h after %0d reads, a COMMIT got no apb_ready in %0d pclk cycles, and after a second APB reset STATUS reads %08h after %0d reads",
+               phase_ps, where, status, reads, HANG_EDGES, status_after, reads_after);
+    end else if (status[BUSY] || status[CORE_RESET]) begin
+      $display("omr_tb: reset_phase phase %0d ps failed %s: STATUS reads %08h after %0d reads", phase_ps, where, status,
+               reads);
+    end else begin
+      poll_status(BUSY, 1'b0, "the COMMIT after the APB reset to cross");
+      expect_status(CORE_RESET, 1'b0, $sformatf("after the COMMIT %s", where));
+      $display("omr_tb: reset_phase phase %0d ps passed: STATUS clear after %0d reads, COMMIT complete in %0d edges",
+               phase_ps, reads, apb_last_edges);
+      passed = 1'b1;
+    end
+  endtask
+
+  // Each further phase starts from power-up, both resets together
+  task automatic run_reset_phase();
+    bit passed;
+    int failures = 0;
+
+    if (reset_scenario != "reload" && reset_scenario != "control")
+      fail({"reset_phase has no scenario ", reset_scenario});
+    for (int k = 0; k < phase_count; k++) begin
+      if (k > 0) power_up();
+      reset_phase_once(reset_phase_ps + k * phase_step_ps, passed);
+      if (!passed) failures++;
+    end
+    $display("omr_tb: reset_phase %0d of %0d phases failed", failures, phase_count);
+    if (failures > 0) fail($sformatf("%0d of %0d reset phases failed", failures, phase_count));
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1739,6 +2232,7 @@
       position[s]    = 0;
       limit[s]       = 0;
       idle[s]        = 0;
+      withdrawn[s]   = 1'b0;
     end
 
     cycle                   = 0;
@@ -1781,6 +2275,19 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    reset_scenario = "reload";
+    reset_phase_ps = 50;
+    phase_step_ps  = 1;
+    phase_count    = 1;
+    launch_ns      = 0.0;
+    void'($value$plusargs("scenario=%s", reset_scenario));
+    void'($value$plusargs("phase_ps=%d", reset_phase_ps));
+    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
+    void'($value$plusargs("phase_count=%d", phase_count));
+    calibrate   = $test$plusargs("calibrate");
+    if (calibrate) phase_count = 1;
+    launch_edge = reset_scenario == "control" ? COMMIT_EDGE : RELOAD_EDGE;
+    void'($value$plusargs("launch_edge=%d", launch_edge));
     for (int s = 0; s < 4; s++) rng[s] = 32'h9E37_79B9 * (seed + 1) + 32'h0001_0DCD * (s + 1);
 
     // pclk rises at 2.35 ns + 10 ns k, off every clk edge at 1 ns
@@ -1797,7 +2304,8 @@
       end
     join_none
 
-    load_case();
+    if (test == "reset_phase") reset_phase_case();
+    else load_case();
     cycle_limit = 60 * mask_base[frames] + 200000;
     gap_style   = test == "stalls" ? GAPS_RANDOM :
                   test == "config" ? GAPS_GUIDE :
@@ -1805,7 +2313,9 @@
     late_labels = test == "late_labels";
 
     power_up();
-    case (test)
+    // Icarus, which builds the reset phase run on netlists, mismatches string case items
+    if (test == "reset_phase") run_reset_phase();
+    else case (test)
       "workload", "stalls", "heights", "vectors", "late_labels", "gaps", "markers":
         run_segments();
       "config":   run_config();
