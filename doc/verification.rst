..
   ===========================================================================
   verification.rst -- verification of the omr RTL and its results
   ===========================================================================

##################################
Sechelt-OMR verification report
##################################

1. Design of the verification
=============================

The RTL is checked against two references that were written from the
documents and not from the RTL. The bit-exact model ``model/omr_model.py``
implements the reference arithmetic of the Sechelt-OMR block specification,
section 5, and its stream rules (frame markers, counted frames, one
configuration per frame). Its unit tests are ``tests/test_model.py``. The
case generator ``model/make_cases.py`` uses the model to write the twelve case
folders under ``tests/cases``, each with its input streams, configurations and
expected masks, and regenerates them byte for byte with
``python3 model/make_cases.py --taps 3x3``.

The testbench ``tb/omr_tb.sv`` drives the ports only. Its sources, its APB
master and its checks follow the Sechelt-OMR interface description, so the
timing rules it holds the RTL to (ready and valid, launch and latency, line
admission, APB response, STATUS, reset behaviour at the ports) are those of
the interface description and not those the RTL happens to have. It reads a
case folder, runs one scenario on it and closes with ``BENCH PASS`` or a
``BENCH FAIL`` line that names the check, the place in the frame and the
``clk`` edge.

1.1 Checks in every run
-----------------------

Every run performs the checks listed below, in addition to its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Mask values
     - Every mask equals the model's, in raster order, and no mask appears
       where none is expected.
   * - Launch
     - A mask is loaded into the output register 14 edges after its launch.
   * - Latency
     - At most 20 edges from guide pixel (x, y+1), for source gaps of at most
       5 edges (4 before pixel 127).
   * - Line admission
     - A guide line is accepted only once the luma lines and label block rows
       it needs are complete.
   * - Frame slots
     - A luma or label stream takes the first item of frame F only after the
       last mask of frame F-2 has been launched.
   * - START
     - No stream transfers before a START is in force.
   * - Resets at the ports
     - Every ready, ``mask_valid`` and ``apb_ready`` falls in the instant its
       reset pin falls, and is low during power-up.
   * - APB
     - ``apb_ready`` only in an access phase, three edges per access except
       for CONTROL, ``apb_slverr`` only where expected.
   * - STATUS at the end
     - BUSY and LINE_PENDING clear, MARKER_ERROR as the case's markers give.
   * - Watchdog
     - No run goes 20,000 edges without a transfer or a mask.

2. Runs
=======

The twelve runs, their cases and the findings of the Sechelt-OMR design review
record that each covers are listed below. A run is named by its plusargs as in
``design.json``. Findings DR-9 to DR-13 and R-3 concern the netlist, the
floorplan, the clock tree, the power grid and sign-off timing, and no bench
run covers them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 46 18

   * - Run
     - Case
     - Scenario and own checks
     - Findings
   * - ``workload``
     - 3 frames, 40, 48 and 40 lines
     - Every input valid in every cycle. At least 980 masks per 1000 cycles
       from the first mask to the last. Gives the figures of section 3.
     - DR-1, DR-14, R-6
   * - ``stalls``, seed 1
     - 2 frames of 40 lines
     - Random valid gaps on all four streams, long ones included, so writes
       meet fetches and record reads at full and broken rates.
     - DR-14, R-6
   * - ``heights``
     - 4 frames, 48, 40, 48 and 40 lines, then 6 short frames
     - Frames of two heights back to back with no idle cycle between passes
       and at least 980 masks per 1000 cycles. Then, after a core reset, six
       frames of two block rows that the bench builds itself, all with the
       same data, each of which must repeat the masks of the first. Luma then
       reaches frame F while frame F-2 still holds its slot.
     - DR-1, R-6
   * - ``config``
     - 5 frames, configurations A, B, C, C, D
     - COMMIT in mid-frame, between frames and once frame 3 has begun on
       another stream while the guide is in frame 2, with guide gaps. SWITCHED after each
       COMMIT and once the frame using it has launched masks.
     - DR-2, R-1, R-6
   * - ``vectors``
     - 2 frames of 40 lines
     - Vectors at their coded extremes in the edge block columns and the top
       and bottom block rows.
     - DR-3, R-6
   * - ``late_labels``
     - 2 frames of 40 lines
     - Each block row is sent only when the guide waits for it, so every line
       admission and the pixel-127 rule are exercised.
     - DR-4, R-4, R-6
   * - ``gaps``
     - 2 frames of 40 lines
     - Guide gaps of 0 to 5 edges at every position, and of 6 to 12 in the
       last frame.
     - DR-5, R-4, R-6
   * - ``resets``
     - 2 segments of 1 frame
     - Core reset between clock edges in mid-traffic with every valid high,
       a CONTROL write during it, STATUS.CORE_RESET and RUNNING, an APB reset
       while ``apb_ready`` is high and an access right after it. Then eight
       CONTROL writes of 0 that start one ``pclk`` cycle later after each core
       reset, of which one at least must wait for the reload in flight, each
       followed by a STATUS read. Then ten START writes begun at the first
       ``pclk`` edge after core resets of 21 to 30 cycles, each of which must
       take effect. Then 160 pairs of core resets, the second 4 or 10 ``clk``
       cycles long at every offset from 0 to 79 edges after the first, each
       followed by STATUS polling and a START that must take effect. The
       CORE_RESET rules of section 2.1 apply throughout.
     - DR-6, R-6
   * - ``commands``
     - 2 segments, 4 frames
     - Register access and a COMMIT in test mode with the APB domain on
       ``clk``. Register map, reset values, an unlisted address, address bits
       1:0, field widths. APB reset alone after one and after two commits,
       CONTROL with every command bit set, core reset between register writes
       and COMMIT, and a COMMIT during a core reset after another set has
       reached the core.
     - DR-7, R-6
   * - ``flush``
     - 4 frames of 40 lines
     - FLUSH after LINE_PENDING, FLUSH while the last pixel is held at the
       port, and FLUSH racing the first guide pixel of the next frame.
     - DR-8, R-5, R-6
   * - ``markers``
     - 3 frames of 40 lines
     - Unmarked items before the first marker and misplaced markers on every
       stream. MARKER_ERROR bit per stream.
     - R-6
   * - ``restart``
     - 2 segments of 2 frames
     - Core reset with luma eight lines and labels two block rows into the
       next frame, then all sources restarted at one frame.
     - R-2, R-6

All twelve runs pass and take 5.6 s of simulation together
(``tb/run_bench.sh all``), against a budget of 40 s.

2.1 Reload and CORE_RESET
-------------------------

The moment at which the reload arrives in ``clk`` is not visible at the
ports, so the ``resets`` run holds STATUS.CORE_RESET to what the ports do
show. With no command written since a core reset, BUSY can only be the
reload, which has not arrived while it is in flight. CORE_RESET may lag by up
to three ``pclk`` cycles but never leads, so the rules below hold only for
reads that complete 40 ns or more after ``rst_n`` fell. Every read to which
the run applies them completes that late.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read
     - Rule
   * - Reads after a CONTROL write of 0 and reads in a reset pair, with no
       command written since the core reset
     - BUSY set implies CORE_RESET set.
   * - First read after a CONTROL write of 0 that waited for the reload
     - CORE_RESET and BUSY clear.
   * - Reads in a reset pair after one has shown CORE_RESET and BUSY clear
     - CORE_RESET and BUSY stay clear in the next four reads, and CORE_RESET
       also in the reads after the START.
   * - Reads after a START begun at the first ``pclk`` edge after ``rst_n``
       rose
     - RUNNING set, with BUSY and CORE_RESET clear, within six reads.

The last rule treats such a START as written after the reset, because its
access phase begins a ``pclk`` cycle after ``rst_n`` rose, well past the
two-stage release of the core reset synchronizer.

3. Workload figures
===================

The figures below are printed by the ``workload`` run as ``FIGURE`` lines and
read by ``signoff run signoff/omr.toml --only bench,mutants,coverage -j 4
--out build/verif2/m4`` (also by ``tb/run_bench.sh workload``).

==========================  ======  =====================  ==========
Figure                      Value   Run                    Goal
==========================  ======  =====================  ==========
bench_pixels_per_kcycle     994.5   ``workload``           at least 980
bench_mask_latency_cycles   15      ``workload``           at most 20
bench_cycles                17,753  ``workload``
==========================  ======  =====================  ==========

The rate counts the masks from the first to the last over the cycles between
them. The latency is the largest over every mask whose driving guide pixels
were seen, by the definition of the interface description, section 4.3.

4. Four-state simulation
========================

``scripts/run_fourstate.sh`` builds the RTL, the SRAM models and the kit cells
it instantiates in Icarus Verilog with the bench
``tests/fourstate/omr_fourstate_tb.sv``. Both reset pins start unknown and
fall together with both clocks running, the data and address inputs stay
unknown, and after the release every ready, ``mask_valid``, ``apb_ready``,
``apb_slverr`` and ``scan_out`` must be known in each of 400 ``clk`` cycles
and after a STATUS read, whose data must be known too. The script passes only
on the closing ``FOURSTATE PASS`` line with no ``FOURSTATE FAIL`` line and a
clean exit of ``vvp``, and fails without ``iverilog`` or ``vvp`` or without
a verdict line.

The commands run on the fixed RTL (commit ``1643dd1``) and their outcomes are
listed below, each with ``FOURSTATE_OUT=build/verif2/fourstate``.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Command
     - Exit
     - Outcome
   * - ``scripts/run_fourstate.sh``
     - 0
     - FOURSTATE PASS on the RTL
   * - ``scripts/run_fourstate.sh --unreset-ready``
     - 0
     - the copy fails as it must: ``ready xx00`` from cycle 2 after the
       release, 399 checks failed
   * - ``scripts/run_fourstate.sh --verdict /dev/null``
     - 1
     - verdict ``none``
   * - ``PATH=<folder without iverilog> scripts/run_fourstate.sh``
     - 2
     - ``iverilog not found``

``--unreset-ready`` writes a copy of ``rtl/omr_luma_ingress.sv`` under the
build folder in which the ready register has no reset and loads only while
the stream runs, simulates it in place of the original and passes only if
that simulation ends in FAIL. A ready register that merely lacks its reset
branch does not show, because ``running`` is reset and clears it at the first
edge, so the copy also holds it while the stream is stopped. The script stops
with an error if the ready register is no longer written as it expects.

5. Mutants
==========

5.1 The draw
------------

The mutant check of ``signoff`` draws 30 mutants over all modules and 20 in
control logic, and the draw follows the RTL. The figures below come from
``signoff run signoff/omr.toml --only bench,mutants,coverage`` in three
states: the testbench of commit ``b3d3ad0``, the testbench of commit
``c559124`` on a copy of the RTL before the fix whose ``resets`` run left out
the 18 pairs that hung (section 9.1), and the RTL of commit ``1643dd1`` with
the present testbench (``-j 4 --out build/verif2/m4``).

=============  ===========  ==============  =============  ========
Draw           b3d3ad0      Before the fix  After the fix  Bar
=============  ===========  ==============  =============  ========
all modules    26 of 30     28 of 30        28 of 30       26 of 30
control logic  17 of 20     19 of 20        20 of 20       14 of 20
=============  ===========  ==============  =============  ========

The fix removed the flag ``reload_expected``, whose mutant (90 before the
fix) was the only survivor in control logic. The control draw now holds the
former mutants 91 to 109 as 90 to 108 and a new mutant 109
(``omr_luma_ingress.sv:215``, ``line_allowed`` inverted in the luma write).
In the draw over all modules, mutant 17 is now the first stage of
``u_reload_owed_sync`` inverted, which the power-up STATUS read catches. A run
of the fixed RTL with the testbench of commit ``1643dd1``
(``--out build/verif2/m2``) gave the same figures and the same survivors.

The mutants that earlier survived or that tests were added for, and the
survivors of the present draw, are listed below. Numbers are those of
``mutants/mutants.csv`` in the last run.

.. list-table::
   :header-rows: 1
   :widths: 8 36 16 40

   * - No.
     - Mutant
     - Status
     - Test or reason
   * - 21
     - ``omr_config_sync.sv:234``, ``~reload_sent_sync`` stuck at 1 in the
       reload request
     - killed, ``resets``
     - A core reset pair with the second reset 4 cycles long at offset 27:
       the ``pclk`` side never sees the request level fall, keeps
       ``reload_sent`` and sends no second reload, so STATUS reads
       0x00000101 in all six reads.
   * - 28
     - ``omr_config_sync.sv:238``, ``captured_command[0]`` inverted in the
       RELOAD compare of ``config_update``
     - killed, ``commands``
     - COMMIT of B during a core reset after A has reached the core. The
       mutant leaves A pending, and frame 3 differs from pixel (24, 0) on.
   * - 90
     - ``omr_luma_ingress.sv:274``, the next-to-last-item term of
       ``beyond_frame`` stuck at 0 (91 before the fix)
     - killed, ``heights``
     - Short frames. The mutant takes the first luma item of frame 6 at edge
       26,458, before the last mask of frame 4 is launched at edge 26,928.
   * - 102
     - ``omr_apb_regs.sv:113``, ``~command_busy`` stuck at 1 in
       ``control_done`` (103 before the fix)
     - killed, ``resets``
     - CONTROL writes of 0 after a core reset. The RTL holds 2 of 8 until the
       reload is done, the mutant none.
   * - 7
     - ``omr_decision.sv:52``, bit 3 of the leading-zero count after the
       ``bit_index`` 9 stage stuck at 1
     - equivalent
     - That stage sets the count only when T is below 1024. With a 3x3 grid
       every tap has w_s of at least 123 (offset 1, dx2 = dy2 = 23), so T is
       0 or at least 123 and the count is 12 to 15 (bit 3 already set) or
       22. At 22, T and every class sum are 0, so a shift of 30 gives the same
       zeros.
   * - 14
     - ``omr_rf_128x64.sv:16``, ``ren_in`` of ``u_guide_line0`` stuck at 1
     - equivalent
     - The extra reads fall in cycles with ``entry_valid`` low, which have no
       write. Their data comes out when ``read_recent`` is 0, and every use of
       ``line0_read_data`` (held register enable, ``column_line0``,
       ``use_read``) is qualified by ``read_recent``, so no output changes.

The clock mux survivor of the earlier 4x4 draw (``select`` stuck at 0,
mutant 16) is caught by the ``commands`` run since the test-mode APB phase was
added.

5.2 Changes to the reload fix
-----------------------------

No line of the fix falls in the draw, so the changes below were made by hand
in copies of ``rtl/omr_config_sync.sv`` and ``rtl/omr_apb_regs.sv`` under the
build folder, and all twelve runs were made on each with the present
testbench. The RTL in the tree was not changed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Change
     - Status
     - First failure or reason
   * - Both files as before the fix (commit ``c559124``)
     - killed, ``resets``
     - ``STATUS reads 00000001 after a core reset of 4 edges at offset 0:
       BUSY with no command written, so the reload is in flight, but
       CORE_RESET is clear``
   * - CORE_RESET from the synchronized core reset only, the rest as fixed
     - killed, ``resets``
     - as above
   * - CORE_RESET held six ``pclk`` cycles longer once a CONTROL write has
       waited for the reload
     - killed, ``resets``
     - ``STATUS reads 00000100 after a CONTROL write of 0 that waited for the
       reload``
   * - ``reload_due`` stuck at 0, so BUSY does not hold for the reload owed
     - killed, ``resets``
     - ``STATUS reads 00000000 after a START written right after a core reset
       of 27 edges``. The START overtakes the reload and is dropped in
       ``clk``. This change passed all twelve runs until the START writes of
       section 2.1 were added.
   * - ``reload_due`` without ``~core_in_reset``
     - killed, ``resets`` and ``commands``
     - ``APB write of 0x000 got no apb_ready in 500 APB clock cycles``
   * - RELOAD taken as the one owed without the request of its reset
       (``reload_request`` left out of ``reload_accepted``)
     - equivalent
     - See below.

A RELOAD that arrives before the request of the current reset is up was
captured in ``clk`` after that reset ended, because capture needs the core out
of reset, and it carries the committed set of that moment. Outside the
power-up clear, the committed set changes only when a CONTROL write completes
with no command in flight, so not before that RELOAD is acknowledged in
``pclk``, and ``pclk`` sees the reset end no later than the acknowledge. A COMMIT that follows is therefore sent as
an ordinary command after the reload, and taking the early RELOAD loads the
same set that a new one would. Only the time for which BUSY stays set differs,
and the interface description gives no bound for it. Part (1) of the fix
therefore cannot be seen at the ports, and the hang itself is cured by the
reload-owed level of part (2).

6. Coverage
===========

Line and branch coverage of all twelve runs together is given below, from the
run of the testbench of commit ``b3d3ad0``, the run before the fix and the run
after it (``--out build/verif2/m4``). Fifteen points in constant functions or
in code switched off by parameters are not counted, and
``coverage/uncovered.txt`` is empty in all three.

==========  ========  ==============  =============  =====
Measure     b3d3ad0   Before the fix  After the fix  Bar
==========  ========  ==============  =============  =====
lines       100.0%    100.0%          100.0%         90%
branches    100.0%    100.0%          100.0%         90%
==========  ========  ==============  =============  =====

7. Bad-input runs of the physical checks
========================================

``tests/flow/run_bad_inputs.sh`` copies a placed database, damages the
copies in known ways, and runs the project's own physical checks on them and
on an unmodified copy. The defects for ``check_flow`` share one copy, because
each run takes about 2.5 minutes, and each is recognized by its own message.
The script passes only if every check passes on the unmodified copy and fails
on each damaged copy with its own FAIL verdict and the expected message. It
was run on the placed database of run r04 and printed
``run_bad_inputs: PASS`` after about 3.5 minutes.

The damage made to each copy and the message each check printed are listed
below. ``check_flow`` is ``flow/scripts/check_flow.tcl``, ``check_slices`` is
``flow/scripts/check_slices.tcl`` and ``check_targets`` is
``scripts/check_targets.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Check
     - Damage
     - Message
   * - check_flow
     - ``set_false_path -from [get_ports no_such_port]`` added to the
       constraints
     - ``constraint: [WARNING STA-0366] port 'no_such_port' not found.``
   * - check_flow
     - both output delays of ``mask_*`` removed
     - ``timing setup: Warning: There are 9 unconstrained endpoints.``
   * - check_flow
     - ``u_guide_line0`` rotated to R90
     - ``macro u_guide_line0/u_macro: orientation R90 is not upright``
   * - check_flow
     - ``u_win_next_odd`` moved 20 um west
     - ``macros u_win_next_even/u_macro and u_win_next_odd/u_macro overlap``
   * - check_flow
     - ``u_guide_line1`` set to PLACED
     - ``macro u_guide_line1/u_macro: status PLACED``
   * - check_flow
     - ``u_win_prev_even`` moved 2 um south
     - ``macro u_win_prev_even/u_macro: outside the die``
   * - check_flow
     - VDD of ``u_records`` opened and the stored VDD rule made to exclude it
     - ``supply pin u_records/u_macro/VDD not on a POWER net``
   * - check_slices
     - one sliced register 2 um east of its slot
     - ``...: 2.000 um from its slot``
   * - check_targets
     - ``u_win_prev_odd`` in R180
     - ``FAIL sram/u_win_prev_odd/u_macro R180``
   * - check_targets
     - ``mask_valid`` moved to the west edge
     - ``FAIL port/mask_valid on west, planned east``
   * - check_targets
     - every L and R cell swapped to SLVT
     - ``FAIL slvt 51737 of 51737 cells SLVT, 100.0% (at most 35%)``
   * - check_targets
     - the SI pin of one scan cell opened
     - ``FAIL scan/scan_in[7] breaks after 700 cells`` and
       ``FAIL scan/chains 7 complete chains, planned 8``

The off-grid macro case of ``check_flow`` has no copy, because the ASAP7
manufacturing grid is one database unit, so no macro can be placed off it.

8. Scan chain checks
====================

The chain structure and the shift behaviour are checked by the three scripts
below. Each was run on the placed database with the r04 chains (6,153 scan
flops, one chain of 770 and seven of 769) and not yet on a routed database.

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Script
     - Check
     - Result
   * - ``scripts/check_chains.tcl``
     - Traces each chain from ``scan_out`` back to ``scan_in`` through
       buffers and inverters. Every scan flop must be on one chain as
       recorded, no chain may end on a synchronizer first stage, and the
       lengths may differ by at most one.
     - PASS, one chain of 770 flops and seven of 769
   * - ``scripts/run_scan_shift.sh``
     - Writes the netlist, builds it with lean kit cell models in Icarus
       Verilog, and shifts 834 bits through every chain in test mode. Each
       chain must return its bits after its recorded length.
     - PASS, 8 chains, 1,637 shift cycles, in 38 s
   * - ``tests/scan/run_cut_demo.sh``
     - Damages chain 3 of copies of the database (open SI pin, skipped flop,
       chain ending on a first stage, flop moved to another chain) and
       requires ``check_chains.tcl`` to fail on each, and the shift
       simulation on each copy that no longer shifts as recorded.
     - PASS, every damage caught, in 86 s

The messages that the damaged copies gave are listed below.

==========  ====================================================  ============================================
Damage      ``check_chains.tcl``                                  Shift simulation
==========  ====================================================  ============================================
open        ``chain 3 broken after 385 flops``                    ``834 of 834 bits wrong for 769 flops``
skip        ``... tap_weight[10]$_DFF_P_ is in no chain``         ``shifts as 768 flops ... recorded 769``
end         ``chain 3 ends on the synchronizer first stage ...``  not run, the chain still shifts as recorded
move        ``chain lengths 768 to 770 differ by more than one``  not run, the chain still shifts as recorded
==========  ====================================================  ============================================

The script always writes to ``build/scan/demo`` under its own root, so it was
run from a copy of ``tests/scan``, ``scripts`` and ``tb/models`` under
``build/verif2/scanroot`` to leave that folder as it was.

9. Findings
===========

9.1 Reload handshake hang after a second short core reset (fixed)
-----------------------------------------------------------------

The ``resets`` run found that the RTL before commit ``1643dd1`` hangs. The
bench reported::

   BENCH FAIL STATUS reads 00000001 6 reads after a core reset of 4 edges at
   offset 12 (at 16943.350 ns, clk edge 16943)

A first core reset of 21 ``clk`` cycles ends, and 12 edges later a second one
of 4 cycles begins, the least the interface description allows. Expected
(interface description, sections 5.3 and 6, and block specification,
section 3.4): after the second reset the reload arrives once, STATUS shows
CORE_RESET and BUSY clear, and a START takes effect. Got: STATUS read
0x00000001, BUSY stayed set, and a CONTROL write then got no ``apb_ready`` in
500 ``pclk`` cycles. Only a further core reset cleared it. Of the 160 pairs,
18 failed in this way: a second reset of 4 cycles at offsets 12 to 17, 22 and
23, and of 10 cycles at offsets 8 to 17.

A probe of ``u_config_sync`` in the first failing pair shows the sequence
below.

===========  ======  ==============================================================
Time (ns)    Clock   Event
===========  ======  ==============================================================
16,592.90            ``rst_n`` falls, first core reset
16,613.90            ``rst_n`` rises
16,616.50    clk     ``reload_request`` rises
16,626.90            ``rst_n`` falls, second core reset
16,627.50    clk     ``reload_request`` falls
16,630.90            ``rst_n`` rises
16,633.50    clk     ``reload_request`` rises again
16,642.35    pclk    RELOAD launched for the first reset, ``core_in_reset`` set for
                     one cycle by the second
16,645.50    clk     that RELOAD accepted as the one owed, ``reload_owed`` and
                     ``reload_request`` fall
16,652.35    pclk    ``reload_expected`` set, ``reload_request_sync`` high for this
                     cycle only, while the RELOAD is still in flight, so no launch
later        pclk    ``reload_expected`` never clears, ``reload_due`` and BUSY stay 1
===========  ======  ==============================================================

The cause was that the two sides of the handshake decided separately whether
the reload had arrived. The ``clk`` side took the RELOAD launched for the
first reset as the one owed for the second and raised no new request, while
the ``pclk`` side had seen the second reset through ``u_core_reset_sync``, set
``reload_expected`` and waited for a launch that never came.

Commit ``1643dd1`` changes ``rtl/omr_config_sync.sv`` and
``rtl/omr_apb_regs.sv`` in three parts.

1. In ``clk`` a RELOAD counts as the reload owed only while the request of
   the current reset is up. An earlier one is dropped, and ``clk`` requests
   again through the four-phase handshake.
2. ``reload_expected`` is removed. The ``clk`` level ``reload_owed`` is
   synchronized into ``pclk`` by ``u_reload_owed_sync``, and BUSY holds on
   ``~core_in_reset & reload_owed_sync``, so both sides follow one state.
3. STATUS.CORE_RESET is ``core_in_reset | reload_owed_sync``, set until the
   reload has arrived in ``clk`` as the interface description, section 3.1,
   requires. Before the fix it followed the synchronized core reset only.

With the fix, ``tb/run_bench.sh resets`` passes and prints ``START took effect
after each of 160 core reset pairs``, and all twelve runs pass. The same run
on the two files as before the fix now stops at the first pair, on the
CORE_RESET rule of section 2.1, before it reaches the hang. A probe of
``u_config_sync`` in the fixed run, outside the bench, found two RELOADs
dropped as sent for an earlier reset (second reset of 4 cycles at offset 23
and of 10 cycles at offset 17) and no RELOAD launched once the reload had
arrived.

9.2 RELOAD after power-up
-------------------------

After power-up, with both resets asserted together, the RTL sends a RELOAD of
the committed set, before and after the fix alike. The interface description,
section 5.2, said at first that no command is sent then. The RELOAD carries
the reset values that the committed set already holds, so no frame changes,
and the only trace at the ports is STATUS. A read that completes about 40 ns
after the release reads 0x00000101 on the fixed RTL (0x00000001 before the
fix), and the bench's power-up read, about 80 ns after the release, finds BUSY
and CORE_RESET clear. Section 5.2 of the interface description now states the
RELOAD after power-up, because it matches the rule for every other core reset
and changes no configuration. No bench check holds the exact time at which
BUSY and CORE_RESET clear after power-up.

10. Misses and weaknesses
=========================

- The arrival of the reload in ``clk`` is not visible at the ports, so
  STATUS.CORE_RESET is checked against BUSY and against CONTROL writes that
  waited (section 2.1), not against the arrival itself. A read between the
  release and the arrival that shows BUSY clear is not required to show
  CORE_RESET.
- Part (1) of the reload fix cannot be seen at the ports (section 5.2).
- The time at which BUSY and CORE_RESET clear after power-up (section 9.2) is
  not checked.
- The core reset pairs run at one phase of the two clocks (``pclk`` rises
  0.15 ns before a ``clk`` edge). The START writes after a core reset move
  the release over ten ``clk`` steps of one ``pclk`` period, at the same
  phase. Other phases are not run.
- The masks of the short frames in ``heights`` are not checked against the
  model, which has no case of two block rows. The first frame's masks are
  taken as they come and the other five must repeat them.
- The latency bound before pixel 127 is held only to source gaps of 4 edges,
  because the bench cannot see whether the next line was admitted.
- SWITCHED has no stated value before the first COMMIT and is not read there.
- The model and the bench were written from the same documents, so a rule
  that both read the same wrong way is not caught.
- Gate-level simulation (sign-off's gatesim check) and its netlist checks
  (equiv, structure, crossings) ran in the whole sign-off runs of the routed
  databases r05, r06, r11 to r15, r17, r19c and r22. They passed on r05,
  r06, r12 to r15, r17, r19c and r22. On r10, in a
  run of those checks alone, equiv failed on two registers and the workload
  failed at gate level, because the scan restitch after the tree had moved a
  buffer with functional loads; on r11 crossings failed, because three chains
  ended on ``pclk`` flops. Both were fixed in the flow (Sechelt-OMR design
  review record, C-8 and C-9). No check between the tree stage and sign-off
  compares the netlist with the synthesized one, and CI stops at placement, so
  a netlist change made by a flow script after placement, the hold repair on
  the routed database included, is first seen by sign-off.
- The scan checks of section 8 ran on the routed databases r05, r06, r11 to
  r15, r17, r19c and r22 (chain trace, scan shift simulation through every
  chain) and passed.
  The bad-input runs of section 7 were run on placed databases only.

11. Release 1.3: OCCLUSION_OFF
==============================

The released testbench, cases and model stay as they are. The field's tests
are patches (``eco/occlusion_off/tb.patch``, ``model.patch`` and
``make_cases.sh``) applied with the RTL patch to a copy under
``build/eco/occlusion_off/src`` by ``make eco-src``, and the patched bench is
the bench of the change's sign-off configuration (``signoff/omr_eco.toml``).
It keeps twelve runs, the bench's limit, so the field's scenarios are folded
into three of them. Every run reads MATCH_GAIN in the first cycle after
power-up, and every run whose case sets the field counts the cover and
uncover masks that it checked under the field and fails if either count is
zero. The case generator refuses a case whose frames with the field set
lack a cover or an uncover decision.

The scenarios are listed below.

==========  ==================================================================
Run         Scenarios with the field
==========  ==================================================================
config      set A (field on) committed before START, B (off) committed in the
            middle of frame 0, C (on) while frame 1's last line is pending, D
            (off) after frame 3 has opened on another stream; then 26 short
            frames, each opened a set number of edges after a COMMIT write
            begins, bisected to the two openings one edge apart (47 and 48),
            repeated on both luma streams
resets      a core reset in mid-traffic with the field set, MATCH_GAIN read
            after it (0x110), and the next segment still relabelled through
            the RELOAD; an APB reset during a transfer, MATCH_GAIN read after
            it (0x010), and the next frame still relabelled; a segment after
            the reset-race loops with no COMMIT, still relabelled
commands    MATCH_GAIN written with all ones reads 0x1FF; MATCH_GAIN read after
            reset in test mode, after both APB resets and both core resets; a
            set with the field committed in mid-traffic with FLUSH and START,
            kept through an APB reset and the core reset's reload
==========  ==================================================================

In the sign-off of run r23b on the patched RTL, the twelve runs passed,
lines and branches were covered at 100% (685 and 246), and mutants were
caught 28 of 30 and 20 of 20 in control. The two survivors are the ones of
section 5.1. On the first form of the RTL patch, which carried the field
inside the configuration set, the runs took 2.8 s of simulation, and a
second draw (``--seed 2``) gave 28 of 30 and 17 of 20, its one mutant in
the new logic (a slot's copy of the field) caught by the commands run. That
draw was not repeated on the final patch. The
released testbench passes on the patched RTL with the field clear, and the
workload figures are unchanged (994.5 masks per 1,000 cycles, latency 15);
``bench_cycles`` of the patched bench is 17,803 against 17,753, because of
the MATCH_GAIN read at power-up. Copies of the RTL with faults planted by
hand were run: release 1.2's RTL, the field one stage early or from the
wrong stage, the two slots' fields swapped, an APB reset that clears the
committed set, and a RELOAD that drops the field. Each failed at least one
of config, resets and commands, and the APB reset that clears the committed
set was not caught by the released bench.

The released testbench also runs unchanged on the change's netlists:
``signoff/omr_eco_released_bench.toml`` names the released design with the
change's synthesized and final netlists, and ``scripts/run_signoff_eco.sh``
runs its gatesim check, which passed in run r23b (every run from three
random starts and from all ones, on both netlists).

The checks of used spares that ``scripts/check_targets.py --used-spares``
adds were seen to fail on three bad inputs on run r23b's databases: the
list of used spares applied to release 1.2's database (46 outputs drive
nothing), a list with a name that is no spare, and a list that leaves one
used spare out (its inputs are then not tied and it is not ``dont_touch``).

The misses are these:

- The arrival of a COMMIT in ``clk`` is not visible at the ports, so the
  rule that a COMMIT arriving in the same cycle as a frame's first item
  applies to the next frame is bracketed, not shown (Sechelt-OMR design
  review record, E-7).
- MATCH_GAIN is not read after the core resets inside the timing-sensitive
  loops of the resets run (E-8).
- The checks on each case's shape in config and resets were loosened to fit
  the new cases, and ``MAX_LINES`` of the bench went from 512 to 1,024.

12. Release 1.4: withdrawn first items and the APB reset edge
==============================================================

The locked testbench and cases stay as they are. Release 1.4's tests are a
second patch, ``eco/first_item_apb_reset/tb.patch``, applied after release
1.3's by ``make bench-src``. The bench allows twelve runs, so the cases
below join the config run, which grows from 165,943 to 211,753 edges; all
twelve runs together take about 5 s of simulation. A source flag holds a
stream's valid low with its item kept in place, so that the same item can
be offered again. The frames of the cases are copies of the config case's
race frames, two block rows each, and the two sets differ only in
OCCLUSION_OFF, so every cover or uncover mask shows which set a frame took.

==========  ==================================================================
Frames      Case and expected set
==========  ==================================================================
33, 35, 37  The first item of F is offered by label, luma_prev or luma_next
            while F-2 holds the slot and withdrawn after 11 edges. Once the
            last mask of F-2 has left, B is committed, and the item is
            offered again: F takes B. The item must not be taken while F-2
            holds the slot.
39          As frame 33, with B committed before the slot frees: F takes B.
41          Control: the first item stays offered through the slot's
            release, and B is committed after it: F takes A.
42, 43      After a core reset, luma_prev or label offers frame 0's marker
            item before START and withdraws it as its ready rises. B is
            committed, and the item is offered again: frame 0 takes A.
44 to 46    Frame 44's last line is pending and a FLUSH runs its pass. Once
            the pass's first mask has left, the guide offers pixel (0, 0) of
            frame 45 for 20 edges and withdraws it. B is committed after
            the pass: frame 45 takes A. Control: frame 46's pixel is offered
            with no pass running, and A is committed after it: frame 46
            keeps B.
==========  ==================================================================

After each seeking and flush case, STATUS.SWITCHED must read 0, since the
frame uses the set from before the last COMMIT. On the RTL before each fix
the config run fails at the first case of that fix: at frame 33 (mask 0x80
under A where 0x40 was expected under B) on release 1.3's RTL, and at frame
42 (0x7f under B, 0xbf expected) on the RTL with the withdrawal fix alone.
Copies of the bench that ran one case at a time showed each withdrawn,
seeking and flush case failing on its old RTL, the B-early and control
cases passing on both, and each case failing on the current RTL once its
expected set was swapped, so no case can pass by accident. The item taken
again after a withdrawal is taken 5 edges after it is offered, which the
bench prints and does not judge, since the interface description gives no
bound.

An RTL simulation gives every register the same value of the APB reset, so
it cannot show a launch split by ``presetn``. The patch adds a test,
``reset_phase``, that none of the twelve runs names and that
``scripts/run_reset_phase.sh`` runs on a netlist with delays. After
power-up and START it resets the core for 10 ``clk`` cycles, lets
``presetn`` fall at a given phase before the ``pclk`` edge of the RELOAD
launch (scenario ``reload``) or of a COMMIT's completing edge (scenario
``control``), holds it low for 4 ``pclk`` cycles, and then requires STATUS
to read BUSY 0 and CORE_RESET 0 within 6 reads, a later COMMIT to complete
within 100 ``pclk`` cycles, and a second APB reset to recover as well. A
probe module outside the bench watches the request toggle, the reload flag,
the held command and the committed OCCLUSION_OFF in the netlist, and a
phase also fails if the launch is split, some of them taking it and others
not, even where nothing hangs. The script writes the slow corner's SDF with
OpenSTA (``scripts/write_sdf.tcl``, from the flow's SPEF where given),
makes copies of the netlist and SDF that Icarus can annotate
(``scripts/netlist_sdf.py``: values in ns, plain instance names, the worst
state of arcs with COND entries only, wire delays as buffers at the load
pins, no timing checks, macros at zero delay), finds the launch edge by a
calibration run, and sweeps ``presetn`` from 200 ps after to 300 ps before
that edge in steps of 2 ps, 251 phases in each scenario. It fails on any
annotation or build warning beyond the two that Icarus gives for every
flop model, on a time-out and on an unparsed result.

The sweeps are listed below.

=================================  =======================  =============
Netlist                            SDF                      Phases failed
=================================  =======================  =============
release 1.3's RTL, synthesized     cell delays, no wires    55 of 502
run r26, synthesized               cell delays, no wires    0 of 502
run r26, final                     flow's SPEF              0 of 502
=================================  =======================  =============

On release 1.3's RTL the reload scenario hangs for good where ``presetn``
falls 30 to 8 ps after the port's edge (12 phases): from 30 to 14 ps the
request toggle and the reload flag take the launch and the held command
does not, and from 12 to 8 ps the reload flag alone takes it. STATUS then
reads 0x101 after every read, the COMMIT gets no ``apb_ready``, and a second
APB reset does not recover it. In the control scenario 43 phases split the
COMMIT's launch, which then crosses with the old committed set or, from
94 ps before the edge, is lost; nothing hangs there. The same script failed
on each broken input tried (a missing tool or file, a compile error, a
time-out, an unknown scenario). Icarus runs no timing check, so the
metastability of the flops that sample ``presetn`` is not modelled, and one
corner is swept.

The misses are these:

- The seeking case runs after a core reset only, on luma_prev and label,
  not after power-up, and not on luma_next or the guide.
- One flush-pass offer is made, after the pass's first mask; none in the
  pass's first cycle, none that outlasts the pass, and no FLUSH that
  arrives with the pixel already offered.
- B arrives hundreds of edges from the slot release and the second offer,
  so the edge at which a COMMIT stops reaching a frame is not probed here
  (E-7 stands).
- The bench takes the rise of ready as the sign that START has arrived.
- Mutants and coverage are sign-off's on the whole bench (section 5), with
  no draw of their own for the new cases.

13. Release 1.5: layout rules over the whole die
================================================

Release 1.5 changes supply shapes only, so the function and its bench are
release 1.4's, and sign-off of the repaired database runs them again
(``signoff/omr_grid_repair.toml``). What is new is a check of the layout:
``scripts/check_metal_gaps.py`` reads the whole die of a GDS against the
short-edge and line-end rules of the ASAP7 design rule manual that
sign-off's sampled drc check does not cover (Sechelt-OMR metal-only
changes, section 2.4).

``tests/grid/make_gap_cases.py`` draws a small GDS with one clean crossing of
M1 to M9, and one GDS for each fault: an M7 piece 16 nm tall with V7 cuts
standing out of it, two M5 line ends 30 nm apart on one track, two M4 line
ends 31 nm apart corner to corner on adjacent tracks, an M8 piece whose
40 nm end stands 42 nm from a strap, two M9 ends of 40 nm 44 nm apart, an M3
pad's 34 nm end 21 nm from a wire (also drawn inside a cell instance), and
two M2 ends of 18 nm 28 nm apart. ``tests/grid/test_metal_gaps.py`` requires
each fault to fail with its rule and gap named, the clean case to pass, and
a missing file or top cell to end in an error. ``tests/grid/test_gaps_open.py``
requires ``scripts/gaps_open.py`` to call a failed report open only when each
failing rule has a row in the pending list, and never a pass, an error or a
report cut short. CI runs both.

On the designs:

==================  ========================================================
GDS                 Result of ``scripts/check_metal_gaps.py``
==================  ========================================================
release 1.4 (r26)   fails: M7 extent (1, 16 nm), V7 inside (14 parts of 7
                    cuts), M3.S.2 (2,295 at 21 nm), M1.S.2 (8,854), M1.S.4
                    (4,367), M1.S.5 (2,301)
release 1.5 (r27)   fails: M1.S.2 (8,854), M1.S.4 (4,367), M1.S.5 (2,301);
                    smallest gap at M3 edges of 36 nm or less 27.0 nm, at
                    M4 line ends 44.5 nm
==================  ========================================================

``signoff run signoff/omr.toml --only drc --seed 19`` fails release 1.4 on
M7.W.5 and V7.AUX.1 at the piece, and the same draw passes release 1.5.

The misses are these:

- M1 fails in 15,522 places, all at the router's VIA12 enclosures (README,
  Open).
- The check covers the rules that its header lists; the deck's other rules
  are read on sign-off's draw of windows only.
- The rules are coded from the manual's tables; the manual's own figures
  for M4 to M7 line-end extents are below the kit deck's 44 nm, which the
  check uses.
