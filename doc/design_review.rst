..
   ===========================================================================
   design_review.rst -- architecture faults and their cover
   ===========================================================================

#####################
Design review record
#####################

1. Scope
========

The findings below were raised against the architecture of Sechelt-OMR before
design work, from concrete cases and recomputed budgets. A second set, R-1 to
R-6, came from a further reading of the architecture and the requirements.
Each fault held for the architecture as first written. The table gives the failing
case, its severity, the fix and where it is now specified, and the test or run
that covers it. Bench runs are named as the testbench names them
(``+test=NAME``). The cover of DR-10, DR-11 and R-3 needed a clock tree, a
routed block or sign-off timing; runs r05 and r06 made them, and their
outcome is given in section 3. Section 4 lists the faults that a reading of
the routed runs found in the implementation, and section 5 those of the
spare cells.

2. Findings
===========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Window and record addresses restart at each frame. With 2160 lines, the
       pass of a frame's last line reads lines 2147 to 2159 from slots that the
       next frame's lines 0 to 12 overwrite, and block rows collide modulo 8 the
       same way. A 32-line test frame hides it.
     - serious
     - Running line and block-row counts across frames, modulo 32 and 8. A slot
       is freed only after the last pass that reads it (Sechelt-OMR block
       specification, section 4.3).
     - ``heights`` and ``workload``: frames of 40 and 48 lines back to back,
       bit-exact, throughput measured.
   * - DR-2
     - One configuration switch point while two frames are in flight: a commit
       between strips applies new breakpoints or height to part of the wrong
       frame, and guide gaps change how much.
     - serious
     - A pending copy and one configuration per frame, chosen at the frame's
       first item on any stream and used by every unit (Sechelt-OMR block
       specification, section 3.4, and Sechelt-OMR interface description,
       section 4.2).
     - ``config``: commits in mid-frame and between frames, with guide gaps,
       against the model's per-frame configuration.
   * - DR-3
     - A 32-pixel clamp overruns the 32-pixel margin: block 0 with a
       half-vector of -32 needs luma column -1, block 15 with +32 column 192.
     - serious
     - Horizontal half-vectors clamp to 31 (Sechelt-OMR block specification,
       section 5.5).
     - ``vectors``: vectors at their coded extremes in the edge blocks and the
       top and bottom block rows.
   * - DR-4
     - A 4x4 record window needs 64 reads per line against 64 read slots, and
       nothing holds the guide while the next pass's preload adds a block row.
     - serious
     - Record reads in ``TAP_ROWS`` + 1 of the 8 cycles after each block start,
       4 at the 3x3 grid (Sechelt-OMR block specification, section 7); a guide
       line waits for the records of its pass and of the next pass's preload
       (Sechelt-OMR interface description, section 4.4).
     - ``late_labels``: each block row sent only when the guide waits for it.
   * - DR-5
     - Gaps in the guide stream against the 20-cycle latency: with the mask 17
       cycles after (x, y+1), a gap of 4 cycles gave 21.
     - serious
     - Colour distances are computed ahead, so the edge strength is the latest
       input and the mask leaves 15 cycles after (x, y+1); the source gap limit
       of 5 cycles and the behaviour beyond it are specified (Sechelt-OMR block
       specification, section 4.1, and Sechelt-OMR interface description,
       section 4.3).
     - ``gaps``: gaps of 1 to 5 cycles at every position, and longer gaps.
   * - DR-6
     - A port accepts a transfer on the first edge of a reset: a registered
       ready still shows 1 while the logic behind it resets and drops the word.
     - serious
     - Every ready, ``mask_valid`` and ``apb_ready`` is gated by its domain's
       asynchronously asserted reset (Sechelt-OMR block specification, section
       3.2, and Sechelt-OMR interface description, section 5.1).
     - ``resets``: each reset alone between clock edges in mid-traffic, and an
       access in the first cycle after each reset ends.
   * - DR-7
     - A reset of one domain alone makes a commit or flush that software never
       issued, and a reload after a core reset could take uncommitted writes.
     - serious
     - A committed set written only by a commit, and one handshake whose
       toggles reset to the other side's synchronized value (Sechelt-OMR block
       specification, section 3.4, and Sechelt-OMR interface description,
       section 4.1).
     - ``commands``: APB reset alone after one and after two commits, core
       reset alone between register writes and the commit.
   * - DR-8
     - A flush followed by a new frame emits the last line twice, and a flush
       crossing with the next frame's first pixel starts the same pass twice.
     - serious
     - A last-line-pending flag: whichever comes first emits the line and
       clears it (Sechelt-OMR interface description, sections 4.5 and 6).
     - ``flush``: a flush then a new frame, and a flush landing with the next
       frame's first pixel.
   * - DR-9
     - The placed count at 16 taps exceeds 49,000 once SRAM hold buffers, scan
       hold repair and the tree are added.
     - serious
     - SRAM clock pins tapped about 50 ps early; record window, slices and
       floorplan written for every tap grid; the grid set from the measured
       placed count, 3x3 (Sechelt-OMR block specification, section 8.1).
     - Run r01: 3x3 chosen at 55,749 placed cells, still about 6,700 above
       49,000, which stays open.
   * - DR-10
     - A scripted trunk with a listed tree leaves gated branches unbalanced
       (84 ps of skew with 72 gates on this kit).
     - serious
     - Every gated net listed, gates placed with their register groups, gated
       branches balanced after the tree; 25 ps gate and 30 ps port allotments.
     - The first clock tree run, measured by the project's insertion and skew
       script.
   * - DR-11
     - The planned grid misses the IR limit (about 4% over the window banks)
       and has no via path from M8 to M6.
     - serious
     - Sparse vertical M7 straps, 1.6 um M8 and M9 straps, feed points spread
       under 16 um pads, a bump of each rail over the banks, extra M5 straps.
     - The first routed sign-off run's ir check at 3% per rail.
   * - DR-12
     - Holding the mode pins still except in reset conflicts with scan capture,
       since ``scan_en`` toggles on every pattern.
     - minor
     - Only ``test_mode`` changes in reset; ``scan_en`` is free in test mode;
       reset synchronizers bypassed in test mode.
     - The scan shift simulation through every chain.
   * - DR-13
     - The tap region cannot be the east half below y = 86 um, because the two
       window pairs span about 95 um of the width.
     - minor
     - Taps fill the northeast and the 66 um east strip (Sechelt-OMR block
       specification, section 8.3).
     - The placement picture of run r04 (runs folder), same outline and macros as r03.
   * - DR-14
     - The write slot margin was misstated as four times the average write rate
       where six slots in eight give twelve.
     - minor
     - Figure corrected.
     - ``stalls`` and ``workload``: writes during reads at full stream rate.

The second reading found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A commit near a frame boundary gives one frame two configurations: luma
       has passed frame N+1's marker when the commit crosses, so luma switches
       at N+2 while guide and pixel pipeline switch at N+1. The same happens
       after a core reset if luma's marker arrives before the reload.
     - serious
     - The configuration is chosen once per frame at its first item on any
       stream; after a core reset no ready rises before the reload and START
       (Sechelt-OMR interface description, sections 4.2 and 5.3).
     - ``config``: a commit crossing after luma has entered frame 3 while the
       guide is in frame 2.
   * - R-2
     - A core reset alone while luma runs a frame ahead of the guide pairs
       guide and luma from different frames for good, since the markers carry
       no frame number.
     - serious
     - After a core reset every ready stays low until START, and software
       restarts the four sources at one frame first (Sechelt-OMR interface
       description, section 5.3).
     - ``restart``: a core reset with luma and labels a frame ahead.
   * - R-3
     - Scan capture between the ``clk`` and ``pclk`` domains is never timed:
       func treats them as asynchronous and a shift mode with ``scan_en`` held
       at 1 blocks the functional inputs.
     - serious
     - The ``shift`` mode sets only ``test_mode`` and leaves ``scan_en`` free,
       so capture paths between the domains are timed and repaired.
     - Sign-off timing of the ``shift`` mode at every corner.
   * - R-4
     - A registered guide ready cannot stop the next line in time: the ready for
       the edge after pixel 127 is loaded before it is known whether pixel 127
       transfers. A skid buffer breaks the latency bound, and a precautionary
       low ready turns a 5-cycle source gap into 6.
     - serious
     - No skid buffer; while the next line is held, pixel 127 is taken only on
       alternate edges, and the source gap before pixel 127 is limited to 4
       cycles in that case (Sechelt-OMR interface description, section 4.4).
     - ``late_labels`` and ``gaps``: latency checked on every mask.
   * - R-5
     - A flush written while the last line is still held at the port does
       nothing, and the line then never leaves, because software cannot see
       when a flush will act.
     - serious
     - ``STATUS.LINE_PENDING`` is readable, and software must see it set
       before writing FLUSH (Sechelt-OMR interface description, section 4.5).
     - ``flush``: a flush written early, then one after LINE_PENDING.
   * - R-6
     - Nothing sets the handshake toggles or the committed set at power-up, so
       the core can see a command nobody issued and reload random settings.
     - serious
     - When both domains are in reset together, both toggles are cleared and
       the committed set takes the register defaults (Sechelt-OMR block
       specification, section 3.2, and Sechelt-OMR interface description,
       section 5.2).
     - Every bench run starts from power-up; the four-state simulation checks
       that no control output is unknown after reset.

3. Covers from the routed runs
==============================

- DR-9: the SRAM clock pins lead their registers by 49.2 to 64.9 ps at SS and
  28.6 to 42.7 ps at FF on the routed run r17 (``scripts/clock_report.tcl``),
  within the 25 to 75 ps window. The placed count is 55,971 against the
  measured split of about 55,750 (Sechelt-OMR block specification, section
  8.1, and finding C-5).
- DR-10: in the functional mode the 54 clock gates sit within 11.1 ps of the
  free flops at SS and 10.7 ps at FF, and the port registers within 12.0 and
  14.0 ps of the mean, on the routed run r17. In shift mode, over every flop
  on ``clk``, the clock gates sit within 23.2 ps (SS) and 10.6 ps (FF) and
  the port registers within 25.5 and 15.3 ps, so every allotment is met
  (run record r17, findings C-2 and C-10).
- DR-11: sign-off's ir check passes on run r17, with 1.19% on VDD and 1.74%
  on VSS against 3%, after the grid was redrawn (finding C-4). Runs r05 and
  r06 had failed it (5.74% and 6.21% on r06).
- R-3: sign-off times the shift mode at SS, TT and FF with ``scan_en`` free.
  On run r17 setup and hold meet at every corner, hold by 10.4 ps at FF. Run
  r06 missed hold by 10.8 ps at FF on 130 endpoints, and the fixes are those
  of findings C-2, C-3, C-10 and C-11.

4. Findings from the routed runs
================================

A reading of the routed runs r05 to r07, their scripts and their records
found faults C-1 to C-6 in the implementation, runs r09 to r11 found C-7 to
C-9, and runs r12 to r15 found C-10 and C-11. Each was fixed at its cause,
C-1 to C-6 ahead of run r08 and the others ahead of the run that covers it,
and the cover is the run or check named with it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The hold repair on the routed database extracted parasitics in the
       session that wrote the database. Extraction drops the router's patch
       shapes, so run r07 kept 351 of r06's 90,971 patches and failed
       sign-off's routing and drc checks, and a routing of the touched nets
       alone met a block that looked dirty everywhere.
     - serious
     - Extraction must run in a process of its own that writes SPEF only,
       and the touched nets are then routed again within the routed block.
       The repair in that form is part of the default final stage.
     - The cause is confirmed on the r06 database: 90,625 patch lines in its
       DEF, 5 after one extraction in the same session and after reading that
       database back, and 90,625 in a session that only reads a SPEF. On a
       copy of run r13 (run r13e) the repair added 381 buffers, routed the
       touched nets clean, kept the patches (89,477 rectangles against
       89,142), and sign-off's routing, drc and slack checks passed. It is
       part of the default final stage since, and run r17 passes the whole
       sign-off with it (run record r17).
   * - C-2
     - In shift the APB domain behind the test clock mux arrived up to 47 ps
       early on run r06, and the hold misses of shift at FF sat where a chain
       passed between the two clock branches (180 such hops).
     - serious
     - The mux's clk leg is balanced in test mode after the tree, clock nets
       route on the layers that the tree was timed with, and each chain
       passes between the branches at most once (Sechelt-OMR block
       specification, sections 8.6 and 9).
     - Run r17, routed: sign-off hold in shift +10.4 ps at FF, 4 passes
       between branches in all chains, skew over every flop on clk 39.1 and
       25.7 ps at SS and FF, and the APB clock gates within 23.2 and 10.6 ps
       of the free flops once the leg was rebuilt (finding C-10, run record
       r17).
   * - C-3
     - The tree and global-route repairs added 4,015 hold buffers on run r06,
       2,219 of them on scan inputs, because a hop between flops on different
       leaf buffers carries their skew with almost no logic. The flow never
       timed the functional hold of the APB port registers, which sign-off
       found 2.8 ps short at FF.
     - moderate
     - Chains ordered by leaf net after the tree (Sechelt-OMR block
       specification, section 8.6), and the APB ports carry their functional
       budgets in the flow constraints too.
     - Run r17, routed: 1,963 hold buffers, 292 on scan inputs
       (``scripts/hold_buffers.tcl``), 372 of them from the repair on the
       routed database, and sign-off hold in func +10.4 ps at FF (run record
       r17).
   * - C-4
     - Static drop 5.74% on VDD and 6.21% on VSS against 3% on run r06, mostly
       lateral spread on the sparse M8 and M9 straps and on M5 to M7 (run
       record r08 grid).
     - serious
     - M8 and M9 at the 2.0 um width limit and 6.0 um pitch, and a macro grid
       of their own for the line delays (Sechelt-OMR block specification,
       section 8.7).
     - Sign-off's ir check on run r17: 1.19% on VDD and 1.74% on VSS (run
       record r17).
   * - C-5
     - The planned size of about 49,000 placed cells was estimated for 16
       taps at 1,800 cells, and the block at the smallest allowed grid places
       about 56,000.
     - moderate
     - The planned size is the measured split at the 3x3 grid, and repair
       buffers are reported as their own figure (Sechelt-OMR block
       specification, section 8.1).
     - Sechelt-OMR block specification, section 8.1; runs r09 to r17 place
       55,971 cells.
   * - C-6
     - The tree was timed with its wires on M5, but routing set no clock
       layers, so leaf nets took M2 and M3 and the routed insertion delay
       came within 7 ps of the 350 ps cap.
     - moderate
     - Clock nets route on M4 to M7 (``flow/scripts/route_clock_layers.tcl``).
     - Run r17, routed: insertion 337.1 ps at SS and 232.1 ps at FF, skew
       26.6 and 25.7 ps (run record r17).
   * - C-7
     - With clock nets held to M4 and above, the trunk's double-width rule
       on M4 left rectangle-only markers at the trunk buffers' pins, where
       the router tapers the wide wire, and detailed routing of runs r08 and
       r09 never converged (6 to 9 markers from the fourth iteration on).
     - serious
     - The trunk rule doubles the width on M5 to M7 only
       (``flow/scripts/clock_trunk.tcl``).
     - Runs r10 to r17: detailed routing ends with no violation, and
       sign-off's routing check passes (run records r12 and r17).
   * - C-8
     - The scan restitch after the tree moved the first buffer between a
       chain's old last flop and ``scan_out``. Where the placement repair
       had made that buffer drive functional loads too, they moved with it:
       run r10's final netlist differed from the synthesized one in two
       registers and failed the workload at gate level.
     - critical
     - Only the buffers whose output serves the port path alone are moved
       (``flow/scripts/scan_restitch.tcl``).
     - Sign-off's equiv, gatesim and power checks pass on runs r11 to r15
       and r17 (run records r12 and r17).
   * - C-9
     - The restitch placed each chain's two clock-domain runs by their mean
       position, so chains 1 to 3 of run r11 ended on ``pclk`` flops
       (``breakpoint[101]``, ``committed_set``), which reached ``scan_out``,
       timed on ``clk``, unsynchronized in the functional mode. Sign-off's
       crossings check failed on them.
     - serious
     - The APB run heads each chain that holds APB flops and the core run
       ends it (Sechelt-OMR
       block specification, section 8.6).
     - Sign-off's crossings check passes on runs r12 to r15 and r17 (run
       records r12 and r17).
   * - C-10
     - In shift the APB domain's clock gates stood 24.9 ps (SS) and 30.8 ps
       (FF) early on run r12. The leg's head at the trunk's first buffer
       drove 125 um of wire unbuffered, which the tree stage's estimate put
       16 ps slower at SS than the routed wire, and the leg was balanced at
       SS only, while the LVT mux and the compact APB tree speed up more at
       FF than the core's trunk of wire (11 ps between the corners).
     - moderate
     - The leg gets a repeater at least every 40 um, and its level, balance
       buffers and their flavour are chosen by the worst APB group at SS
       and FF together (Sechelt-OMR block specification, section 9;
       ``flow/scripts/post_cts.tcl``).
     - Runs r14, r15 and r17, routed: the clock report passes in both
       modes at both corners. On run r17 the APB clock gates stand within
       23.2 ps (SS) and 10.6 ps (FF) of the free flops in shift (run record
       r17).
   * - C-11
     - With the APB domain on time in shift, a port input into it
       (``apb_wdata[7]`` to ``write_data_q[7]``) missed hold by 0.9 ps at
       FF in run r14. The repairs after the tree and global route work to a
       10 ps margin over estimated wires, and sign-off's extraction reads
       hold up to 11 ps worse. A 16 ps margin there (run r15) met hold by
       2.5 ps but doubled the hold buffers (3,655) and cost 11 ps of setup.
     - moderate
     - The hold repair on the routed database, which times with the
       extraction that sign-off reads, is part of the default final stage
       (finding C-1), and the earlier repairs keep their 10 ps margin.
     - Run r17: sign-off hold +10.4 ps worst (func and shift FF), 1,963 hold
       buffers (run record r17).

5. Findings from the spare cells
================================

Release 1.2 adds spare cells to the placement (Sechelt-OMR block
specification, section 8.8). Working the spare plan through the flow's
scripts and its first placement (run r19) found the faults below. Each was
fixed ahead of the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A spare flop's clock pin hangs on its cluster's tie net. The tree
       stage's survey walks every register clock pin up to the top of its
       branch, took the TIELO cell for the top of a domain and asked it for
       an output pin Y, which it does not have. The first start of run r19
       stopped there. The clock report would have stopped on the same pins
       (no clock at a register).
     - serious
     - The tree stage, the clock report and the clock leg report pass over
       a register clock pin that holds a constant. The clock report prints
       how many it left out.
     - Run r19: the tree stage ran through with the tap point and the APB
       leg figures of run r17, and the clock report lists 70 tied pins in
       each mode.
   * - S-2
     - ``check_setup -no_clock`` lists the 70 spare flop clock pins, so the
       flow check would fail every placed database, and a blanket skip of
       unclocked pins would also hide a real flop that lost its clock.
     - moderate
     - The flow check fails a register clock pin without a clock unless it
       holds a constant, as sign-off's own checks treat it.
     - ``tests/flow/run_bad_inputs.sh``: a spare flop whose clock pin is
       moved to ``scan_en`` fails the flow check.
   * - S-3
     - ``dont_touch`` on a spare and on its tie net each refuse a change
       of the spare's pins (ODB-0370, ODB-0372). An ECO that clears it on
       the cell alone stops at the first disconnect.
     - minor
     - The connection procedure of the Sechelt-OMR integration notes,
       section 10.2, clears it on the cell and its tie net and sets it on
       the tie net again.
     - The broken copies of ``tests/flow/bad_copy.tcl`` edit spares the
       same way.
   * - S-4
     - Removing the northeast cluster left its registers 19.8 um from the
       next cluster, within the 20 um reach, so that case could not show
       the spread check failing. 16% of the registers have one cluster
       within 20 um and the next at up to 35.6 um.
     - minor
     - The bad-input case removes the south-edge cluster, whose registers
       then lie 35.6 um from a cluster. The mix and reach stand as derived,
       and the specification, section 8.8, gives the distances.
     - ``tests/flow/run_bad_inputs.sh``: the spread check fails at
       35.6 um.
   * - S-5
     - The routed-database hold repair routes every net with a non-default
       rule again whole. On run r19, with the spares in place, the clock
       trunk routed again among the kept wires jogged on M5 within its own
       double width (``clk_trunk_0_net`` at y = 21.8 and 40.3 um in the
       previous-frame channel), and six Rect Only markers stayed from the
       sixth iteration to the fiftieth, when the run was stopped. Kept with
       its rule instead (run r19b), the trunk's M2 landings at the pins of
       ``clk_trunk_1`` broke the rule's double spacing to the VDD rail, two
       markers that the router does not repair on a kept wire.
     - serious
     - The trunk, which the repair never touches, keeps the wires of the
       detailed route and loses its rule for the repair's route, so that
       the router holds it to the LEF's spacing, as sign-off's routing
       check holds every rule net. The rule is put back afterwards. The
       tree's other rule nets are routed again whole
       (``flow/scripts/eco_hold.tcl``).
     - Runs r19c and r22 (run record r19).

6. Findings from the OCCLUSION_OFF change
=========================================

Release 1.3 adds OCCLUSION_OFF on the spare cells of release 1.2's layout
(Sechelt-OMR metal-only changes, section 1). The plan of the change, its
RTL patch and its script were worked through by a reviewer who had not
written them, with the cases of each reset alone in mid-traffic, a COMMIT
in mid-frame and in the same cycle as a frame's first item, an APB read in
the first cycle after each reset, the spare flops' clock taps against the
shift-mode insertion limit, hold at FF on the new paths, and the base
database rebuilt on another machine. The reviewer checked every gate table
of the script against the RTL exhaustively (the read decode over all 2^18
input cases) and found no error in them. The findings below come from that
review, from the testbench work and from the first sign-off of the change
(run r23a).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The first RTL patch put the field into ``omr_config_t``. The two
       frame slots are one packed array of two sets, so every bit of the
       second slot moved up one index, and the released registers named
       ``slot_config[129]`` to ``[257]`` no longer meant the same bits as
       in the patched synthesis. Run r23a failed equiv (356 registers
       differ) and rtl (353).
     - serious
     - The field travels beside the set in registers of its own, loaded by
       the clock gates of the set, so every released register keeps its
       name and bit.
     - Run r23b: equiv and rtl.
   * - E-2
     - The script routed with every net of a non-default rule kept. The
       router reads such wires at the default width, rerouted
       ``u_window_prev/capture_clock`` (20 wire points before, 40 after)
       and left it within the LEF spacing of the clock trunk on M5 at
       (25.3, 28.0) um, a net the change never touched. Run r23a failed
       the routing check there.
     - serious
     - As in the release flow's hold repair (S-5), the tree's rule nets are
       routed again whole and the trunk keeps its wires at the LEF's
       spacing for the route.
     - Run r23b: routing, clock report.
   * - E-3
     - The 34 new gate nets were named ``occlusion_off_eco/NAME``. STA takes
       the slash for a hierarchy level, found no such instance and gave
       those nets no parasitics in the flow's own report (1,001 STA-1650
       warnings). The flop nets, under existing instances, were found.
       Sign-off reads its own extraction and was not affected.
     - moderate
     - The gate nets are named ``occlusion_off_NAME``.
     - Run r23b: the flow's final report.
   * - E-4
     - The plan gave every substitute spare a cost of 8 um, while the script
       adds 8 um for each step down the list, and it said that one input of
       an AOI22 is grounded where both B inputs are.
     - minor
     - The plan states the order and the cost as the script has them.
     - Reading of the plan against ``eco.tcl``.
   * - E-5
     - The new flop-to-flop paths are the block's worst hold paths at FF
       (copy 0 at 5.6 ps and the committed bit at 5.9 ps in run r23a),
       below the 12 ps margin that the release's routed hold repair keeps.
       No hold buffer may be added.
     - moderate
     - None needed: every path meets hold at every corner in sign-off. A
       spare buffer in the path is the fix if a later change costs hold.
     - Sign-off slack of run r23b.
   * - E-6
     - The spare flops on the APB clock gates add load where the shift
       mode's latest flops sit. Shift-mode insertion at SS rose from
       348.1 ps to 349.0 ps in run r23a, 1.0 ps under the limit of 350 ps.
       The latest flop, on a leaf that the change does not tap, moved too.
     - moderate
     - None: within the limit. The figure is listed as open with its
       margin.
     - Clock report of run r23b.
   * - E-7
     - The testbench cannot tell at the ports in which ``clk`` edge a
       COMMIT arrives, so it cannot show that a COMMIT that arrives in the
       same cycle as a frame's first item applies to the next frame. It
       bisects the COMMIT's timing to the two openings one edge apart and
       checks that each frame takes one whole set and the next frame the
       new one. An RTL copy that applied the same-cycle COMMIT to the
       current frame moved the switch by one edge and passed.
     - moderate
     - None in the bench. The RTL loads the slot from the pending set of
       the cycle before the frame's first item, as for every other field,
       and the reviewer traced it by hand.
     - Open (verification report).
   * - E-8
     - MATCH_GAIN is not read after the core resets inside the
       timing-sensitive loops of the resets run, because a read there
       would move the timing that those loops test.
     - minor
     - None. It is read after each reset alone elsewhere in the resets and
       commands runs.
     - Open (verification report).

7. Findings from the slot request and APB reset fixes
=====================================================

Release 1.4 requests a frame's slot only while its first item is offered,
and gives the APB logic a reset that asserts on a ``pclk`` edge. Both fixes
were worked through by a reviewer who had not written them, with directed
RTL simulations of every order of COMMIT, slot release, offer and
withdrawal on each stream, ``presetn`` falling at four phases before a
COMMIT's completing edge, short and overlapping reset pulses and the
release of ``presetn`` near an edge, and with sign-off's crossings check and
OpenSTA on a tree-stage database. The findings are listed below. H-1 to H-3
and H-8 were fixed in the RTL before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - The first form of the held copy sampled ``stage1`` of the APB reset
       synchronizer, which then fed two flops. Sign-off's crossings check
       failed on a tree-stage database: stage 1 of 2 must feed one
       flip-flop of its own clock and nothing else.
     - serious
     - The copy samples a flop of its own, set with ``presetn`` and cleared
       at the edge that sets ``stage1``, so it still releases at the edge of
       ``stage2``. A set flop cannot be merged with ``stage1`` by synthesis.
     - Crossings in the sign-off of the release run.
   * - H-2
     - In the seeking state after START, the luma and label streams claimed
       frame 0's slot only when the marker item was taken. A marker offered
       while ready was still low and then withdrawn claimed nothing, so a
       COMMIT that arrived before the second offer reached frame 0. The
       guide stream claimed in the same case.
     - moderate
     - While seeking, the luma and label streams claim on ``running``,
       valid and the marker, as the guide does.
     - Seeking cases in the config run (verification report, section 12).
   * - H-3
     - A flush pass runs the guide's column count without guide input, so
       pixel (0, 0) of the next frame offered during the pass claimed its
       slot only when the pass ended, up to 128 cycles late, and a COMMIT
       that arrived during the pass reached that frame.
     - moderate
     - The guide's claim also counts column 0 while a flush pass runs. The
       marker check keeps its own test, and no guide pixel enters during a
       flush pass.
     - Flush-pass case in the config run (verification report, section 12).
   * - H-4
     - The interface description said that an APB reset alone sends no
       command, while a CONTROL write that would complete at the first
       ``pclk`` edge after ``presetn`` falls now takes effect without
       ``apb_ready`` at the port. It also gave the first edge as the one at
       which the registers take the reset, though they read their defaults
       from the second.
     - minor
     - Interface description, sections 5.4 and 6, state both, and that
       software takes a cut-short CONTROL write as possibly done.
     - Documents.
   * - H-5
     - In test mode the reset pins act directly, so ``presetn`` again
       reaches the handshake's next-state logic anywhere in a ``clk`` cycle.
     - minor
     - None in the RTL. The block specification (section 3.3) and the
       integration notes (section 8) say that the reset pins are then
       synchronous inputs of ``clk``, as the ``shift`` constraints time them.
     - Documents.
   * - H-6
     - The block specification named the acknowledge toggle and the capture
       registers as the ``clk`` registers that a core reset alone leaves.
       The pass line records are also left, and their clock gate's enable
       holds the core reset.
     - minor
     - None in the RTL: the records are loaded again at the first pass
       after the release. Section 3.2 names them.
     - Documents.
   * - H-7
     - The held copy samples an asynchronous edge and relies on settling
       before its readers' next edge. Its paths are ordinary ``pclk`` paths
       with a 10 ns budget, and no constraint keeps a margin on them.
     - minor
     - None. On the tree-stage database the worst path from the copy, to
       the committed set's clock gate, had 9.59 ns of slack at TT.
     - Open.
   * - H-8
     - The core instance of ``omr_reset_sync`` built the copy and left it
       open. The synthesized netlist kept that flop until placement removed
       it, so the synthesized and final netlists differed by a register.
     - minor
     - A parameter builds the copy in the APB instance only.
     - Equiv in the sign-off of the release run.

8. Findings from the layout rules
=================================

Release 1.4's GDS was read with ``signoff run --only drc --seed 19``, whose
draw of windows covers the west channel between the line delays, and over
the whole die with ``scripts/check_metal_gaps.py`` against the short-edge
and line-end rules of the ASAP7 design rule manual (Sechelt-OMR metal-only
changes, section 2). G-1, G-2 and G-5 are fixed in release 1.5 by the
supply grid repair; G-3, G-4 and G-6 stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The core grid's M7 strap at x 3.480 um, cut by the halos of both
       line delays, leaves a VDD piece 16 nm tall in the 0.16 um channel
       between them, with a V7 array whose cuts stand out of it (M7.W.5,
       V7.AUX.1). Sign-off's default draw of windows misses it.
     - serious
     - The repair removes supply pieces under 44 nm along their routing
       direction and the vias on them; the piece carried no current.
     - The metal gap check and the drc draw of ``--seed 19`` in ``make
       signoff``.
   * - G-2
     - 2,295 of the 12,704 M3 pads of the via stacks have a signal wire
       21 nm from an end 34 nm long, against the 25 nm of M3.S.2. The
       LEF's line-end rule on M3 starts below 25 nm, and the kit's deck
       does not judge gaps at short edges on M1 to M3.
     - serious
     - Those pads are made 37 nm tall, so that their ends are long edges.
     - The metal gap check in ``make signoff``.
   * - G-3
     - 15,522 places on M1 break M1.S.2, S.4 and S.5, each where the
       router's VIA12 enclosure stands out of the pin it lands on.
     - serious
     - None: the cut's place follows the router's pin access, and two
       trial fills made more failures (metal-only changes, section 2.3).
     - Open, ``signoff/pending``.
   * - G-4
     - Sign-off's drc check reads 58 of the die's 289 windows, and its deck
       leaves out gaps at short edges on M1 to M3, M8 and M9.
     - moderate
     - None in the tool. ``scripts/check_metal_gaps.py`` reads the whole
       die for those rules.
     - Open, ``signoff/pending`` (tool).
   * - G-5
     - The first form of the pad change made all 12,704 pads 38 nm tall,
       2 nm at each end, and brought 59 pad corners inside the LEF's M3
       line-end keep-out of a wire's end (31 nm), which sign-off's routing
       check failed.
     - moderate
     - Only the pads that need it are lengthened, by 3 nm on the side with
       at least 35 nm of room (``eco/grid_repair/pad_plan.py``).
     - Routing in the sign-off of the change.
   * - G-6
     - ``flow/scripts/pdn.tcl`` and the router's LEF rules are release
       1.4's, so a new layout from this flow would have G-1 and G-2 again.
     - minor
     - None in this release, which changes the released database only.
     - Open.
