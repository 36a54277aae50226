=======================================
r05: reload fix, clock tree and routing
=======================================

Run r05 built the design of commit 1643dd1 (the reload handshake fix) from
synthesis, and took it through the clock tree stage of flow/cts.mk and global
routing. The first tree on this placement used an earlier version of the
balancing hook. Its post-tree repair left setup at -60 ps and hold at
-265 ps, and global routing then stopped short of hold closure on
``scan_en`` paths into the APB registers:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   -30.6   slack (VIOLATED)   scan_en -> u_apb_regs/committed_set[73]$_DFF_P_/SE

The hooks of commit 53fd010 hang the SRAM clock pins on the register tree
after it is built, balance every gated branch with buffers on the gate's
input, and read the SDC again before repair. The tree stage then reran from
the same placement, and that result was routed.

The tree figures below are read by ``scripts/clock_report.tcl`` on the tree
database (``4_cts.odb``) in ``func``, one corner a session, with placement
parasitics and M5 wire values for the clock nets.

=========================  ========  ========  ==========
Figure                     SS        FF        Limit
=========================  ========  ========  ==========
Insertion delay            338.6 ps  230.5 ps  350 ps
Skew over core flops       26.3 ps   25.7 ps   80 ps
Gate imbalance             14.0 ps   11.9 ps   25 ps
Port register offset       12.7 ps   14.4 ps   30 ps
SRAM clock lead            33.7 to   20.5 to   25 to 75 ps
                           65.1 ps   39.9 ps
=========================  ========  ========  ==========

At FF two SRAM clock pins (``u_records`` 20.5 ps, ``u_win_prev_odd``
24.4 ps) lead their registers by less than 25 ps. That is a miss of the
project's own window, and their input hold is repaired with buffers instead.

Global routing finished with no overflow (14.6% of the resources used,
M3 the busiest at 30%). The figures of the stages are given below, from the
flow's metrics with both corners loaded.

================  ==========  =========  =========  =========  ==========
Stage             Cells       Setup WNS  Setup TNS  Hold WNS   Area
================  ==========  =========  =========  =========  ==========
Placement         55,963      +16.1 ps   0          -11.9 ps   7,214 um2
Global route      60,917      -1.3 ps    -3.6 ps    +10.0 ps   7,684 um2
================  ==========  =========  =========  =========  ==========

The tree repair inserted 3,746 hold buffers and global routing another 179,
so the placed count rose by 4,950 cells, further above the planned 49,000.
Not yet checked at this stage: extracted timing, the sign-off modes, and the
scan and slice checks on the routed database.

Detailed routing
================

Detailed routing of the same database took 1 h 42 min on 8 threads and ended
after 64 iterations with one violation (14,403 after the first pass, 40 after
the fourth, 1 from the eleventh on), 268,481 um of signal wire and no
antenna violation:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:line0_read_data\[0\] inst:u_win_prev_even/u_macro
           bbox = (9.4160, 85.1040) - (9.4910, 85.1520) on Layer M4

The guide line delay ``u_guide_line0`` is placed with its bottom edge on the
top edge of ``u_win_prev_even`` (macros.tcl stacks it at the banks' top), so
a read data pin of the line delay near that edge is reached on M4 beside the
bank's M4 obstruction. A gap between the banks and the line delays, as wide as
the macro halo, is the fix for the next build; it moves only the two line
delays. The routed database keeps this violation, and the whole sign-off run
has not been made on it yet.

Final stage
===========

The fill and final report of the stock flow then ran on the routed database
(``do-finish``, with the extraction rules of the platform). With extracted
parasitics and the flow constraints, both corners loaded, setup meets at SS
with +17.2 ps of worst slack (the clock's minimum period is 965.5 ps), while
hold misses by 12.4 ps with a total of -708 ps. At global route, with
estimated parasitics, hold had met with 10 ps to spare, so extraction moved
it by about 22 ps. The flow's own grid analysis reported a worst drop of
5.17% on VDD and 5.31% on VSS:

.. code-block:: text

   finish report_worst_slack
   worst slack max 17.18
   clk period_min = 965.53 fmax = 1035.70
   Worstcase IR drop: 3.26e-02 V
   Percentage drop  : 5.17 %

These are the flow's figures, not sign-off's. Its drop uses the flow's own
activity and feeds the grid over every top strap at the slow corner, whereas
sign-off feeds it at the bump points of ``signoff/omr_power.toml`` with the
workload's activity at TT. Neither the hold miss nor the drop has been read
path by path or map by map yet. The whole sign-off run has not been made on
this database.

First sign-off checks
=====================

Part of the sign-off ran on the final database of this run:
``signoff run signoff/omr.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,structure,placement,macros,grid,routing,antenna -j 8``.
Placement, structure, macros, parasitics, electrical, corners, sdc,
constrained, exceptions and clocks passed, and antenna is not applicable (the
kit has no antenna rules). Setup met in both
modes at every corner. Two checks failed:

.. code-block:: text

   fail pins: 6 supply pins are on no net of their kind: clk_trunk_0/VDD, clk_trunk_0/VSS, ...
   fail hold/func/FF: -0.006198 ns, scan_in[6] to u_class_sum/total[5]$_DFF_P_/SI; 11 of 12710 endpoints miss
   fail hold/shift/FF: -0.014986 ns, u_apb_regs/write_q$_DFF_P_/QN to u_config_sync/config_data[113]$_DFF_P_/SI; 180 of 19233 endpoints miss

Both are in signoff/pending with their figures.

Whole sign-off run
==================

The whole run followed on the same final database and the synthesized
netlist: ``signoff run signoff/omr.toml -j 6 --record``, both modes at SS, TT
and FF, 37 minutes. It wrote ``runs/signoff.csv``. The verdict line:

.. code-block:: text

   SIGNOFF FAIL omr (not signed off): 24 passed; failed: routing, ir; open: grid, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, design, equiv (compared with
scan_en and test_mode at 0), crossings, lvs, parasitics, electrical,
corners, macros, exceptions, clocks, constrained, sdc, power (57.5 mW),
bench, coverage, gatesim, rtl, drc, mutants and goals. The misses:

.. code-block:: text

   FAIL  routing  fail rules/Metal_Spacing/M4: 1 ... inst:u_win_prev_even/u_macro and line0_read_data[0] at 9.454 85.128 um
   ERROR ir       error run: the current of clk_trunk_0, clk_trunk_1, clk_trunk_2 cannot be counted,
                  since their supply pins are on no supply net
   OPEN  grid     fail pins: 6 supply pins are on no net of their kind ... clk_trunk_0/VDD, ...
   OPEN  slack    fail hold/func/TT: -0.0036 ns ... scan_in[6] to u_class_sum/total[5]$_DFF_P_/SI
                  fail hold/func/FF: -0.006198 ns ... 11 of 12710 endpoints miss
                  fail hold/shift/SS: -0.000105 ns ... 1 of 19233 endpoints miss
                  fail hold/shift/TT: -0.005932 ns ...
                  (hold/shift/FF: -0.014986 ns, 180 endpoints, from the first checks above)

Diagnosis and fixes for the next run:

- The trunk buffers are marked dont_touch in the tree hook, and
  global_connect skips such cells (ODB-0383, seen when the tree database was
  loaded again and global_connect was called on it). That left their
  supplies open, which fails grid and stops the drop analysis. The trunk
  hook now connects them before marking them, and stops with FLW-932 if a
  supply pin stays open.
- The line delays stood edge to edge on the window banks. The macro script
  now leaves a 2.16 um gap under each line delay.
- Hold moved by about 22 ps from global route to extraction, and the flow's
  merged SDC does not time the shift mode's APB-to-config paths as shift
  does. A scripted hold repair on the routed database, one round a sign-off
  mode with the routed wires extracted (flow/scripts/eco_hold.tcl), now runs
  ahead of the final report.

No drop figure from sign-off exists for this run, since the IR check could
not run.

Project checks on the routed database
=====================================

The project's own checks ran on the final database of this run, with the
flow's extracted parasitics for the clock report (the steps of
``scripts/run_signoff.sh`` other than the sign-off command, the clock report
in both modes):

======================  =====================================================
Check                   Result
======================  =====================================================
slices                  pass, 1,542 sliced registers on their slots
chains                  pass, 8 chains
scan shift              pass, a pattern through every chain of the final
                        netlist
four-state              pass
targets                 first run stopped: the script could not read routed
                        wires (no wire shape iterator in the Python binding);
                        after the fix it passes every item, with utilization
                        judged on the placed database (53.12%) and 54.93%
                        reported for the routed one
clock, func, SS         pass: insertion 336.8 ps, skew 32.9 ps, gate
                        imbalance 18.3 ps, port offset 14.1 ps, SRAM lead
                        32.6 to 65.5 ps
clock, func, FF         fail: SRAM lead 21.0 ps at u_win_prev_odd (25 ps
                        floor); insertion 233.9 ps, skew 28.8 ps
clock, shift, SS        fail: gate imbalance 57.7 ps, port offset 57.5 ps
                        (the APB domain behind the test clock mux comes
                        about 45 ps early); skew 74.4 ps
clock, shift, FF        fail: gate imbalance 48.7 ps, port offset 48.0 ps,
                        SRAM lead 18.6 ps
======================  =====================================================

The shift-mode misses come from the tree hooks of this run (commit
``53fd010``); the hooks of commit ``9bbc263`` tap the test clock mux at the
level where the APB domain meets the free flops, and met every clock figure
in both modes on this run's placement before routing.
