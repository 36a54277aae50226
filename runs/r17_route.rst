..
   ===========================================================================
   r17_route.rst -- clean builds r13 to r15, the shift-mode clock leg, hold repair
   ===========================================================================

#######################################################################
Run record r17: clean builds, test clock mux leg, routed hold repair
#######################################################################

1. Builds
=========

Runs r13, r14, r15 and r18 were clean builds: ``make final NUM_CORES=12`` in a
clean clone with ``build`` linked to an empty folder, then the whole
sign-off run and the project's checks (``scripts/run_signoff.sh --record``)
and the views (``make views``). Runs r13e, r16 and r17 reran the final stage
on a copy of a routed build. The table lists each build and its change.

=====  ===========  ==========================================================
Run    Commit       Change
=====  ===========  ==========================================================
r13    ``ccca1e0``  none against run r12 (the release 1.0 commit's flow)
r13e   ``ccca1e0``  hold repair on the routed database (``HOLD_ECO=1``) on
                    a copy of run r13
r14    ``dff39c0``  test clock mux leg with repeaters, balanced at SS and FF
r15    ``a1f2a7a``  hold margin 16 ps after the tree and global route
r16    ``f09c486``  hold repair on a copy of run r15, stopped in its route
r17    ``7f91b71``  hold repair on by default, on a copy of run r14
r18    ``7f91b71``  none against run r17: a clean build of its commit
=====  ===========  ==========================================================

2. Clean build of the release commit (r13)
==========================================

Runs r10 to r12 had rerun from the tree stage on a copy of run r09's
synthesis, floorplan and placement. Run r13 built every stage from an
empty folder at commit ``ccca1e0``, whose flow inputs are those of
``7a02411`` (run r12), in 71 minutes at twelve threads: synthesis
3 minutes, floorplan 2, placement 9, tree 6, global route 6, detailed
route 41, final stage, report and GDS 5. Every stage database has the hash of run
r12's (from ``2_1_floorplan`` ``c5fb16b8`` to ``5_2_route`` ``b09fac8c``),
and the final netlists are the same file. The whole sign-off run ended as
run r12's:

::

   SIGNOFF PASS omr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   run_signoff: FAIL (clock_shift_fast)

with the same figures (setup +21.0 ps, hold +0.8 ps, drop 1.74%), and the
same miss of the project's clock report in the shift mode at FF (clock
gates 30.8 ps from the free flops against 25 ps).

3. The test clock mux leg (r14)
===============================

In the shift mode the APB domain runs on ``clk`` behind the clk leg of the
test clock mux, and runs r06 to r12 left its clock gates early against the
free core flops (24.9 ps at SS and 30.8 ps at FF on r12, against 25 ps).
``scripts/clock_leg.tcl`` (``make clock-leg``) gives the arrival at each
buffer of the leg and the offset of each APB group (the free flops and the
flops of each clock gate) from the core's free flops. On run r12 it read, at
SS, with the tree stage's estimated wires and with the routed block's
extraction:

==================================  ==========  ==========
r12, SS, late arrival               estimated   routed
==================================  ==========  ==========
``clk_trunk_0`` output              34.6 ps     33.0 ps
leg head output (at 26.0, 2.4 um)   63.9 ps     58.6 ps
first balance buffer output         112.6 ps    91.0 ps
  (at 107.0, 49.4 um)
mux output                          190.7 ps    165.1 ps
core free flops, mean               341.3 ps    323.8 ps
APB free flops from the core        -5.8 ps     -17.2 ps
APB groups from the core, SS        -17.8 to    -27.6 to
                                    +0.9 ps     -8.4 ps
APB groups from the core, FF        -25.6 to    -34.6 to
                                    -14.4 ps    -23.1 ps
==================================  ==========  ==========

Two causes stand out:

- The leg's head sat beside the trunk's first buffer and drove 125 um of
  wire to the foot at the mux without a repeater. The estimate put that wire
  and the slew it gave the next buffer at 48.7 ps at SS. Routed, 80 um of it
  on M6, it took 32.4 ps, so 16 ps of the drift came from this one net.
- The leg was balanced at SS only. The mux (an LVT cell, 39.1 ps at SS and
  20.0 ps at FF) and the compact APB tree below it speed up more at FF than
  the core tree, whose trunk is mostly wire. With the same wires the domain
  came 11 ps earlier at FF than at SS.

The tree stage now gives the leg a repeater at least every 40 um, tries each
level of the branch for its head, and chooses the level, the count of
balance buffers and the flavour of the last one by the worst APB group at
SS and FF together. With both corners loaded, a pin's late arrival is the
SS one and its early arrival the FF one. On run r12's placement, which run
r14 shares, the tree stage chose the trunk's first buffer with three
repeaters and no balance buffer. Estimated, the APB groups then sat at
-0.7 to +17.6 ps at SS and -12.1 to -2.6 ps at FF. Routed (run r14), they
sit at +5.1 to +24.2 ps at SS and -11.9 to -0.3 ps at FF (late arrivals, by
``make clock-leg``).

The routed block still moves the domain about 7 ps later at SS against the
core. The trunk carries the core and not the leg, which leaves it at the
trunk's first buffer, and the trunk arrives earlier routed than estimated:
the third trunk buffer's output is estimated at 119.9 ps and routed at
109.1 ps. The estimate times every clock net as a single-width M5 wire,
while the trunk routes at double width on M5 to M7. The tree stage has no
per-net wire model to correct this, and the leg is left as it stands.

4. Figures of run r14
=====================

Run r14 built every stage from an empty folder at commit ``dff39c0``.
Synthesis, floorplan and placement gave the databases of run r13. The tree
and global-route repairs added 1,433 and 158 hold buffers, and detailed
routing ended with no violation at its seventh iteration (15,118, 1,744,
1,103, 27, 4, 4, 0) in 32 minutes. The project's checks all passed, the
clock report included in both modes at both corners. The whole sign-off run
failed one check:

::

   FAIL  slack        43 of 45 items passed, 110 s
         fail hold/shift/TT: -0.000137 ns (at least 0), apb_wdata[7] to u_apb_regs/write_data_q[7]$_DFF_P_/D
         fail hold/shift/FF: -0.000925 ns (at least 0), apb_wdata[7] to u_apb_regs/write_data_q[7]$_DFF_P_/D
   SIGNOFF FAIL omr (not signed off): 26 passed; failed: slack

The APB flops now take the clock later in shift, so a hold path from an APB
input port to them has less room: the flow repaired hold to a margin of
10 ps at global route, and sign-off's extraction reads up to 11 ps worse.
The flow's hold margin is now 16 ps (run r15).

5. Hold repair on the routed database (r13e)
============================================

The repair of ``flow/scripts/eco_hold.tcl`` (``make final HOLD_ECO=1``) ran
on a copy of run r13's routed database, with six threads. Each extraction
ran in a session of its own that wrote a SPEF only. Its figures are those of
the flow's extraction, which read the same worst hold as sign-off after the
repair:

::

   eco_hold: shift  before fast   hold worst     -0.6 ps, total       -0.6 ps, setup worst   +769.6 ps
   eco_hold: shift, 319 buffers added, 635 nets unrouted and guided again (0 new)
   eco_hold: func   before fast   hold worst     -7.4 ps, total      -19.0 ps, setup worst   +266.5 ps
   eco_hold: func, 62 buffers added, 123 nets unrouted and guided again (62 new)
   eco_hold: func, 846 nets to route, every other signal net keeps its wires
   eco_hold: func, 0 routing violations
   eco_hold: shift  after fast   hold worst     +6.1 ps, total       +0.0 ps, setup worst   +758.9 ps
   eco_hold: func   after fast   hold worst    +11.8 ps, total       +0.0 ps, setup worst   +265.7 ps

The margin over each mode's hold checks is 12 ps. The functional round's
"before" figures count the shift round's 319 buffers with no wires yet. The
route of the 846 touched nets (the clock nets with their rule among them)
ended clean at its fifth iteration (1,970, 171, 96, 2, 0) in 31 minutes,
at 22.5 GB. The final DEF holds 89,477 patch rectangles against run r13's
89,142, so the router's patches were kept. Sign-off's routing, drc and slack
checks on the repaired database (``signoff run signoff/omr.toml --only
routing,drc,slack``) passed:

::

   PASS  slack        45 of 45 items passed, 84 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  drc          3 of 3 items passed, 563 s

with hold +6.1 ps worst (shift FF, +0.8 ps before), +11.8 ps in func at FF
(+1.7 ps before), and setup +21.0 ps (func SS, as before). The clock report
on the repaired database moved by at most 0.4 ps against run r13's. The
repair is now part of the default final stage.

6. Flow hold margin of 16 ps (r15)
==================================

Run r15 was a clean build at commit ``a1f2a7a``, which raised the hold margin
of the repairs after the tree and after global route from 10 to 16 ps, to
cover run r14's miss there. Synthesis, floorplan and placement gave run r13's
databases again. The tree and global-route repairs added 3,433 and 222 hold
buffers (1,433 and 158 in run r14), and detailed routing ended clean at its
seventh iteration in 33 minutes. The whole sign-off run passed, and so did
every project check, the clock report included:

::

   SIGNOFF PASS omr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   run_signoff: PASS

=============================  ======================  ======================
Figure                         r14                     r15
=============================  ======================  ======================
setup, worst (func SS)         +19.0 ps                +7.7 ps
hold, worst                    -0.9 ps (shift FF)      +2.5 ps (func FF)
hold buffers                   1,591                   3,655
  on port inputs               669                     725
  on scan inputs               229                     1,442
  functional                   693                     1,488
placed cells after routing     54,841                  56,908
=============================  ======================  ======================

The margin bought 3.4 ps of hold at sign-off for 2,064 more buffers, most of
them on scan hops, and 11 ps of setup. The global-route estimate is too far
from sign-off's extraction for a margin there to aim well, so the margin
went back to 10 ps, and the remaining repair was left to the repair on the
routed database, which times with the extraction that sign-off reads
(section 5). A run of that repair on run r15's database (r16) was stopped in
its route once run r17 was chosen.

7. Figures of run r17
=====================

Run r17 took run r14's databases up to detailed routing, whose stage inputs
are those of commit ``7f91b71`` by content, and reran the final stage there
(``make final NUM_CORES=12``), which now repairs hold on the routed
database:

::

   eco_hold: shift  before fast   hold worst     -6.5 ps, total      -30.0 ps, setup worst   +771.1 ps
   eco_hold: shift, 326 buffers added, 651 nets unrouted and guided again (0 new)
   eco_hold: func   before fast   hold worst     -2.8 ps, total       -7.7 ps, setup worst   +259.2 ps
   eco_hold: func, 46 buffers added, 92 nets unrouted and guided again (46 new)
   eco_hold: func, 837 nets to route, every other signal net keeps its wires
   eco_hold: func, 0 routing violations
   eco_hold: shift  after fast   hold worst     +7.8 ps, total       +0.0 ps, setup worst   +746.1 ps
   eco_hold: func   after fast   hold worst    +10.4 ps, total       +0.0 ps, setup worst   +259.1 ps

The route of the touched nets ended clean at its fifth iteration (2,658,
177, 74, 3, 0) in 18 minutes at twelve threads, and the DEF holds 89,528
patch rectangles against run r14's 89,167. The whole sign-off run,
``scripts/run_signoff.sh --record`` with ``SIGNOFF_JOBS=12``, ended:

::

   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed, 564 s
   PASS  drc          3 of 3 items passed, 622 s
   SIGNOFF PASS omr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   run_signoff: PASS

and every project check passed. The figures of run r12, the release 1.0
build, are given beside those of run r17.

============================  ======================  ======================
Figure                        r12                     r17
============================  ======================  ======================
setup, worst                  +21.0 ps (func SS)      +18.6 ps (func SS)
hold, worst                   +0.8 ps (shift FF)      +10.4 ps (FF, both
                                                      modes)
static drop VDD, VSS          1.19%, 1.74%            1.19%, 1.74%
hold buffers                  1,706                   1,963
  on port inputs              667                     823
  on scan inputs              227                     292
  functional                  812                     848
insertion delay SS, FF        337.3, 232.3 ps         337.1, 232.1 ps
  shift, SS and FF            337.3, 232.3 ps         349.4, 232.1 ps
skew SS, FF                   26.0, 25.8 ps           26.6, 25.7 ps
shift gate imbalance SS, FF   24.9, 30.8 ps           23.2, 10.6 ps
shift port offset SS, FF      25.6, 29.7 ps           25.5, 15.3 ps
SRAM lead SS                  48.8 to 64.4 ps         49.2 to 64.9 ps
SRAM lead FF                  29.0 to 42.8 ps         28.6 to 42.7 ps
router violations             0                       0
============================  ======================  ======================

The clock figures come from ``scripts/clock_report.tcl`` with the flow's
extraction, one corner a session. In the shift mode the latest flops on
``clk`` are now the APB domain's, so the insertion delay there (349.4 ps at
SS) is taken at them. The drop is sign-off's, with the 81 feed points a
rail of the feed plan and the workload's power (57.6 mW, of which 42.8 mW
are macros).

The hand-off views were written from the r17 database by ``make views
NUM_CORES=12`` in about 4 minutes and read back by its check:

::

   check_views: lef: omr 163.080 x 163.080 um, 346 pins, 346 block terminals
   check_views: liberty ss: 54 port checks compared, largest difference 3.55 ps (tolerance 5.0 ps)
   check_views: liberty ff: 54 port checks compared, largest difference 4.76 ps (tolerance 5.0 ps)
   check_views: gds: top cell omr 163.08 x 163.08 um, 450 LEF pin shapes found at their positions, 346 pin names in the GDS
   check_views: PASS (lef, netlist, liberty, sdc, gds)

The release run on the same database, ``signoff run signoff/omr.toml
--release -j 10 --out build/signoff/release``, ended with the release bars
set (``"release": true``) and the record check against the figures that the
whole run had recorded:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS omr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run r18 built commit ``7f91b71`` from an empty build folder in 82 minutes
(detailed route and the final stage each waited for another run's route to
end). Its routed database has the hash of run r14's (``4ee7620d``), its DEF
and final netlist are run r17's, and its whole sign-off run and project
checks (``scripts/run_signoff.sh``, without ``--record``) gave every figure
of run r17 and ended:

::

   SIGNOFF PASS omr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   run_signoff: PASS

8. Not done
===========

- The tree stage estimates every clock net as a single-width M5 wire, while
  the trunk routes at double width on M5 to M7, so the routed block moves
  the APB domain about 7 ps later in shift against the core than the tree
  stage put it. The shift-mode insertion delay at SS, taken at the APB
  flops, is 349.4 ps against 350 ps.
- The hold repair on the routed database unroutes and routes again every
  net with a non-default rule (119, the clock trunk and tree roots among
  them) with the nets it touched. The clock report moved by at most 0.4 ps
  on run r13e and passes on run r17, but no check compares the clock
  wiring before and after the repair.
- Run r18's global-route database has another hash than run r14's
  (``258a4f8b`` against ``137005e5``), though their routed databases are the
  same file. The cause was not looked into.
- Sign-off's DRC deck ran on 58 of the die's 289 windows.
