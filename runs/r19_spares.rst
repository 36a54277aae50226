..
   ===========================================================================
   r19_spares.rst -- spare cells, the tree stage stop and the trunk in the ECO
   ===========================================================================

####################################################################
Run record r19: spare cells, tree stage and trunk in the hold repair
####################################################################

1. Runs
=======

Release 1.2 adds spare cell clusters to the placement (Sechelt-OMR block
specification, section 8.8) and analyses power and drop with the locked
macro powers. The runs below decided it. Every build ran at twelve threads. Runs r19 to
r21 ran on one machine; run r22 ran on a machine of the same kind laid
anew, with none of the earlier build folders left.

=====  ===========  ==========================================================
Run    Commit       Build and outcome
=====  ===========  ==========================================================
r19    ``f565d5a``  run r17's synthesis and floorplan, placement with the
                    spares; stopped in the tree stage (finding S-1)
r19    ``82dafba``  the same build folder again from global placement: tree,
                    global and detailed route clean; the hold repair's route
                    stopped at iteration 50 with six markers (finding S-5)
r19b   ``833a3eb``  final stage on run r19's routed database, trunk wires
                    kept with their rule: stopped at two markers
r19c   ``df0b43d``  final stage on run r19's routed database, trunk wires
                    kept with their rule lifted for the route
r21    ``df0b43d``  clean build from an empty folder; every stage database to
                    detailed route equal to run r19's; stopped after the
                    route, since its final stage was that of run r19c
r22    ``6fc2c7e``  clean checkout, empty build folder, ``make signoff
                    NUM_CORES=12`` and the release run: SIGNOFF PASS
=====  ===========  ==========================================================

Run r20, a clean build of ``833a3eb``, was stopped in its detailed route once
run r19b showed that its final stage would stop.

2. Spare placement
==================

``flow/scripts/spares.tcl`` runs at the end of detailed placement
(``POST_DETAIL_PLACE_TCL``). Global and detailed placement are those of run
r17: the global placement database of run r19 has run r17's hash
(``3573933e``), and the spares go into free sites only. The hook took
30 seconds and printed, among its cluster lines::

   spares: clock trunk corridor from x 24.8 up to y 96.6 and across to x 86.2
   spares: tile 5 1 with 1 registers is served by its neighbours
   ...
   spares: spare_x4y0    19 cells at  106.4    2.6 for    4 registers
   spares: 665 cells in 35 clusters, tiles of 22.99 x 22.99 um

Eight of the 43 tiles that hold registers gave up their cluster to a
neighbour: seven in the window bank channels, where each channel crosses two
tile columns, and one that held a single register. The target check on
the placed database (``make ci``) reads:

::

   note  cells                        56629 standard cells placed, 55964 without the 665 spares
   pass  utilization                  53.42% of 25895 um2 (target 52 to 54%)
   pass  spares/mix                   35 clusters of 19 cells
   pass  spares/share                 665 of 56629 placed cells, 1.17% (target 0.5 to 2%)
   pass  spares/spread                6158 registers, farthest 18.1 um from a cluster (g_tap_col\[0\].g_tap_row\[2\].u_tap/tap_weight\[0\]$_DFF_P_; at most 20)
   pass  spares/slices                0 spares inside the 13 slice columns
   pass  spares/halos                 0 spares inside the 7 macro halos
   pass  spares/ties                  inputs tied in their cluster, outputs open
   pass  spares/dont_touch            0 spares not dont_touch

The flow check passed on the same database, with the 70 spare flop clock
pins left out as constants. ``tests/flow/run_bad_inputs.sh`` on it ended in
``run_bad_inputs: PASS``: each of the 19 broken copies failed its check with
the expected message, the four new ones included (a spare flop clocked from
``scan_en``, the south-edge cluster removed, a spare gate in a slice column,
a spare input opened and an output loaded). Its first form removed the
northeast cluster, whose registers then lay 19.8 um from the next cluster,
and the spread check passed on it, as it should.

3. The tree stage and the spare flops
=====================================

The first start of run r19 stopped in the tree stage, after the chain
restitch::

   scan_restitch: 8 chains, leaf changes 3315 -> 713, domain changes 180 -> 4, 10 buffers removed
   Error: cts.tcl, 90 invalid command name "NULL"

``post_cts.tcl`` surveys every register clock pin and walks up to the top
of its branch. A spare flop's clock pin sits on its cluster's tie net, so
the walk stopped at the TIELO cell and asked it for an output pin Y, which
it does not have. The tree stage, the clock report and the clock leg report
now pass over register clock pins that hold a constant (finding S-1). The
second start reran the same build folder from global placement, which gave
run r17's databases again up to the spares, and the tree stage then placed
the trunk and tap point as in run r17::

   clock_trunk: pin at 24.8 0.1, tap at 86.2 96.6 over 5804 flops
   post_cts: shift leg from clk_trunk_0_net, 0 balance buffers (last SL), APB groups   -0.6 to  +17.5 ps at SS
   post_cts: shift leg from clk_trunk_0_net, 0 balance buffers (last SL), APB groups  -12.1 to   -2.6 ps at FF

against -0.7 to +17.6 ps and -12.1 to -2.6 ps in run r17. The global route
read a worst setup of -13.7 ps with estimated wires (run r17: -14.9 ps) and
added 146 hold buffers (158). The detailed route ended with no violation
after 35 minutes.

4. The clock trunk in the hold repair
=====================================

The hold repair on the routed database unroutes every net with a
non-default rule and routes it again with the touched nets. On run r19 the
clock trunk came back with two jogs on M5 within its double width in the
previous-frame channel, and the router kept six markers from its sixth
iteration on::

   violation type: Rect Only
           srcs: net:clk_trunk_0_net
           bbox = (25.2000, 21.7760) - (25.2240, 21.8030) on Layer M5
   ...
   [INFO DRT-0199]   Number of violations = 6.

The run was stopped at iteration 50. The detailed route itself had taken
the trunk up the channel on M5 with its one jog on M4 (at y = 34.2 um),
where the rule keeps the default width. Run r19b kept the trunk's wires
with their rule. The router then read its landings on M2 at the pins of
``clk_trunk_1`` against the rule's double spacing to the VDD rail, and kept
two markers (27 nm apart where the rule asks 36 nm and the LEF 18 nm)::

   violation type: Metal Spacing
           srcs: net:clk_trunk_1_net net:VDD
           bbox = (25.1500, 79.1190) - (25.1870, 79.1460) on Layer M2

The repair now keeps the trunk's wires and lifts its rule for its own route,
so that the router holds the trunk to the LEF's spacing, as sign-off's
routing check holds every net with a rule, and puts the rule back before
the database is written (finding S-5). On run r19's routed database (run
r19c) the repair added 332 buffers in shift and 62 in the functional mode,
routed 868 nets and ended clean at iteration 5::

   eco_hold: func, 117 nets with a non-default rule unrouted, 2 trunk nets kept
   eco_hold: func, 0 routing violations
   eco_hold: shift  after fast   hold worst     +5.4 ps, total       +0.0 ps, setup worst   +745.8 ps
   eco_hold: func   after slow   hold worst    +30.0 ps, total       +0.0 ps, setup worst    +28.4 ps
   eco_hold: func   after fast   hold worst    +11.5 ps, total       +0.0 ps, setup worst   +264.8 ps

5. Sign-off of run r19c
=======================

The whole sign-off run on run r19c (``scripts/run_signoff.sh --record``, six
jobs) ended in::

   FAIL  electrical   11 of 13 items passed, 276 s
           fail slew/func/SS: 1 pins over; worst u_match_bg/match_error[83]$_DFF_P_/SI 0.3334 ns (at most 0.32)
   SIGNOFF FAIL omr (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's target check failed its spare share on the routed
database, ``665 of 142078 placed cells, 0.47%``, because it counted the fill
and decap cells. Every other check of sign-off and of the project passed,
the four clock reports with the 70 tied spare flop clock pins left out.

The slow pin is a scan hop. After the tree, the chain restitch orders each
chain by leaf groups, and one chain passes from ``u_decision`` at the east
edge (x = 153.8 um) to the match-error column (x = 48.5 um). An SDFHx1's
QN drives that wire, 105 um across and 10 um up, to one SI pin and a buffer beside the
driver. The repairs after the tree and the global route, over estimated
wires, passed it, and the same pin of run r17 passed sign-off. The flow's own
extraction reads the same 333.4 ps as sign-off. The routed round of the
repair now buffers the farthest load of each net that comes within 5% of
the 320 ps limit, halfway from its driver, before the hold repair, so the
new buffer's nets are routed with the hold buffers. On run r19c's database
that step finds this net alone::

   eco_hold: func, omr_slew_0 on net2795 halfway to u_match_bg/match_error[83]$_DFF_P_/SI, 116.1 um from its driver
   eco_hold: func, 1 slew buffers

The target check now counts standard cells without fill and decap, which
reads 665 of 59,635 cells (1.12%) on run r19c's routed database.

6. Run r22, the release build
=============================

Run r22 cloned commit ``6fc2c7e`` into an empty folder, linked ``build`` to
an empty folder and ran ``make signoff NUM_CORES=12``, with the lock folder
beside the checkout. The flow took 1 h 30 min from synthesis to GDS
(detailed route 36 min, the final stage with the routed-database repair
30 min) and ``scripts/run_signoff.sh`` 14 min; ``make`` ended after
6,230 s with::

   SIGNOFF PASS omr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run_signoff: PASS

Its databases are not bit-identical to those of run r19: the global
placement already has another hash (``783f5e5a`` against ``3573933e``), and
the routed database is ``a234144d`` against ``0e774fe5``. The spare
placement gave the same 35 clusters of 19 cells and the same farthest register
(18.1 um) as run r19, and the detailed route
ended with no violation. The routed-database repair found the same slow
scan hop, added the slew buffer and 62 hold buffers in the functional mode
and 332 in shift, and routed 870 nets clean at iteration 5::

   eco_hold: func, omr_slew_0 on net2795 halfway to u_match_bg/match_error[83]$_DFF_P_/SI, 116.1 um from its driver
   eco_hold: func, 117 nets with a non-default rule unrouted, 2 trunk nets kept
   eco_hold: func, 0 routing violations
   eco_hold: func   after slow   hold worst    +30.0 ps, total       +0.0 ps, setup worst    +28.4 ps
   eco_hold: func   after fast   hold worst    +11.5 ps, total       +0.0 ps, setup worst   +264.8 ps

Sign-off's figures: setup +28.4 ps (func SS,
``u_guide_lines/middle_chroma[7]`` to a tap's ``stage1_color_distance[9]``),
hold +11.5 ps (FF, in both modes), power 42.82 mW on the workload at TT,
drop 0.97% on VDD (6.82 mV) and 1.41% on VSS (9.85 mV), both at
``u_guide_line1`` on the west edge. The project checks gave::

   hold_buffers: 1974 repair buffers in 142087 instances, 141422 without the 665 spares
   hold_buffers: port_input    823
   hold_buffers: scan_input    296
   hold_buffers: functional    855
   note  cells/placed                 56629 standard cells without fill and decap, 55964 without the 665 spares
   note  cells                        59636 standard cells without fill and decap, 58971 without the 665 spares
   pass  spares/share                 665 of 59636 standard cells, 1.12% (target 0.5 to 2%)
   pass  spares/spread                6158 registers, farthest 18.1 um from a cluster (g_tap_col\[0\].g_tap_row\[2\].u_tap/tap_weight\[0\]$_DFF_P_; at most 20)
   check_targets: PASS (build/omr/results/asap7/omr/base/6_final.odb)

``make spare-report`` on the routed database lists the 35 clusters, from 4
registers (``spare_x4y0`` on the south edge) to 424 (``spare_x4y2``) nearest
each, and the farthest register of each cluster from 4.7 to 18.1 um.

The release run on the same database, ``signoff run signoff/omr.toml
--release -j 12``, took 495 s and ended with the release bars set
(``"release": true``), the lock check comparing the lock folder, and the
record check against ``runs/signoff.csv`` of the commit (release 1.1's
figures with the new power)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS omr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A whole sign-off run with ``--record`` on the same database then renewed
``runs/signoff.csv`` with run r22's figures.

7. Against release 1.1
======================

Release 1.1 is run r17 (commit ``7f91b71``); its power and drop are given
as ``signoff run --only power,ir`` read them on its database with the
locked limits of release 1.2. The clock figures are those of
``scripts/clock_report.tcl`` with the flow's extraction, one corner a
session. The cell counts leave out the seven macros and the fill and decap
cells.

=================================  =====================  =====================
Figure                             r17 (release 1.1)      r22 (release 1.2)
=================================  =====================  =====================
setup, worst                       +18.6 ps (func SS)     +28.4 ps (func SS)
hold, worst                        +10.4 ps (FF)          +11.5 ps (FF)
power, workload at TT              42.81 mW               42.82 mW
static drop VDD, VSS               0.97%, 1.41%           0.97%, 1.41%
placed standard cells              55,964                 56,629 (55,964 and
                                                          665 spares)
routed standard cells, no fill     58,959                 59,636 (58,971 and
                                                          665 spares)
cell area, no macros               7,428.4 um2            7,507.2 um2
wire length                        287,640 um             288,380 um
hold buffers                       1,963                  1,974
  on port inputs                   823                    823
  on scan inputs                   292                    296
  functional                       848                    855
SLVT share                         26.0%                  25.7%
insertion func SS, FF              337.1, 232.1 ps        340.0, 234.4 ps
insertion shift SS, FF             349.4, 232.1 ps        348.1, 234.4 ps
skew func SS, FF                   26.6, 25.7 ps          27.4, 27.3 ps
skew shift SS, FF                  39.1, 25.7 ps          36.0, 27.3 ps
gate imbalance func SS, FF         11.1, 10.7 ps          11.2, 12.8 ps
gate imbalance shift SS, FF        23.2, 10.6 ps          20.1, 12.7 ps
port offset func SS, FF            12.0, 14.0 ps          12.7, 14.2 ps
port offset shift SS, FF           25.5, 15.3 ps          23.2, 16.4 ps
SRAM lead func SS                  49.2 to 64.9 ps        49.2 to 67.7 ps
SRAM lead func FF                  28.6 to 42.7 ps        30.7 to 43.9 ps
kernel-tap slices                  1,542 of 1,542         1,542 of 1,542
router violations                  0                      0
=================================  =====================  =====================

Setup, hold, drop, slices and routing are as release 1.1 has them or
better. The clock of the functional mode is not: its insertion delay is
2.9 ps (SS) and 2.3 ps (FF) longer, its skew 0.8 and 1.6 ps larger, the gate
imbalance at FF 2.1 ps larger and the widest SRAM lead at SS 2.8 ps further
from 50 ps. Nor is the shift mode at FF (gate imbalance 2.1 ps and port
offset 1.1 ps larger); the shift mode at SS is better in insertion, skew,
gate imbalance and port offset. Every figure is
within its limit. The spares take free sites beside the registers before
the tree is built, so the tree's buffers are legalized into a placement
with less room; that is a likely cause, which was not traced to
particular buffers here.

8. Not checked
==============

- No check compares the clock tree's wires of the routed database before
  and after the routed-database repair; the trunk is kept by the repair and
  the clock figures are read after it only.
- The spread check measures from each register to the nearest cluster's
  centre only. Whether a register has a second cluster within 20 um is not
  checked; a change whose gates lie beyond one cluster's 19 cells needs the
  next cluster, which can be further.
- Run r22's databases differ from run r19's, so the bad-input cases of
  ``tests/flow/run_bad_inputs.sh`` ran on run r19's placement and not on run
  r22's.
