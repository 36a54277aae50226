..
   ===========================================================================
   r26_first_item_apb_reset.rst -- release 1.4, a new layout of the RTL
   ===========================================================================

############################################################
Run record r26: withdrawn first items and the APB reset edge
############################################################

1. Runs
=======

Release 1.4 builds the block from ``rtl/`` again, with OCCLUSION_OFF folded
in from release 1.3's patches and the fixes of the slot claim and the APB
reset edge (Sechelt-OMR design review record, section 7). The runs below
decided it. They ran on one machine with ten threads for the flow.

=====  ===========  ==========================================================
Run    Commit       Build and outcome
=====  ===========  ==========================================================
r25    ``27566f8``  first layout with OCCLUSION_OFF, the withdrawal fix and
                    the held APB reset sampling ``stage1``: global route
                    clean, setup +0.2 ps and hold +10.0 ps over estimated
                    wires; stopped in detailed route once the review of the
                    fixes found H-1 to H-3
r26    ``8c5f981``  clean checkout, empty build folder, ``make final
                    NUM_CORES=10`` in 1 h 35 min; the checkout moved to
                    ``099dd88`` (test patch and documents only) and
                    ``scripts/run_signoff.sh --record``: SIGNOFF PASS (28
                    checks) and every project check passes; moved again to
                    ``bff8ebb`` (the reset phase sweep and the recorded
                    rows) and ``make signoff``: SIGNOFF PASS (29 checks),
                    every project check and the sweep pass; the release run
                    SIGNOFF PASS (29 checks, lock and record included)
=====  ===========  ==========================================================

2. Cause and fix
================

A luma or label source that offered frame F's first item while frame F-2
held the slot, and withdrew it, left the slot request standing in the
``offered`` flop. When the slot freed, the frame took the pending set of
that cycle, although nothing was offered, and a COMMIT that arrived before
the item came back missed the frame. The request is now the port register's
valid. The review then found the same rule broken in two more places: in
the seeking state the luma and label streams claimed only on the take (H-2),
and during a flush pass the guide's column count hid the next frame's pixel
(0, 0) (H-3).

``presetn`` cleared both stages of the APB reset synchronizer at once, so
the APB reset rose anywhere within a ``pclk`` cycle and reached the
next-state logic of the request toggle, the held command, the reload flag
and the committed set's clock gate, none of which an APB reset alone
clears. A fall inside the set-up window of a launch split it. The APB logic
now takes a copy from a chain of its own that asserts on a ``pclk`` edge
and releases with the synchronizer; ``apb_ready`` alone keeps the
asynchronous stage. The first form of the copy sampled ``stage1`` and broke
sign-off's reset crossing rule on a tree-stage copy of run r25 (H-1)::

   fail reset/rst_n: presetn to u_apb_reset_sync.stage1: stage 1 of 2 (u_apb_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_apb_reset_sync.held, u_apb_reset_sync.stage2

Run r26 carries all of it.

3. Flow
=======

Synthesis gave 53,176 cells in 2 min 29 s. Placement met setup by +4.6 ps
over estimated wires, the tree stage added 1,440 hold buffers, and global
route ended with no overflow, setup +0.4 ps and hold +10.0 ps (121 hold
buffers). Detailed route took 35 minutes with no violation. The
routed-database hold repair then gave::

   eco_hold: shift  before slow   hold worst    -10.4 ps, total      -27.0 ps, setup worst   +645.6 ps
   eco_hold: shift  before fast   hold worst     -8.6 ps, total      -89.9 ps, setup worst   +800.9 ps
   eco_hold: shift, 255 buffers added, 509 nets unrouted and guided again (0 new)
   eco_hold: func   before slow   hold worst    -36.9 ps, total      -36.9 ps, setup worst    +14.8 ps
   eco_hold: func   before fast   hold worst    -26.5 ps, total      -28.8 ps, setup worst   +276.0 ps
   eco_hold: func, 5 slew buffers
   eco_hold: func, 45 buffers added, 88 nets unrouted and guided again (45 new)
   eco_hold: func, 0 routing violations
   eco_hold: shift  after slow   hold worst    +15.9 ps, total       +0.0 ps, setup worst   +618.9 ps
   eco_hold: shift  after fast   hold worst     +1.2 ps, total       +0.0 ps, setup worst   +787.8 ps
   eco_hold: func   after slow   hold worst    +25.5 ps, total       +0.0 ps, setup worst    +14.3 ps
   eco_hold: func   after fast   hold worst    +10.9 ps, total       +0.0 ps, setup worst   +274.6 ps

Shift FF ended at +1.2 ps over the flow's extraction, below the repair's
12 ps margin; sign-off read +5.0 ps there.

4. Sign-off
===========

``scripts/run_signoff.sh --record`` on run r26's database ended in::

   SIGNOFF PASS omr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run_signoff: PASS

The record check had nothing to compare, because this run wrote the
``omr`` rows of ``runs/signoff.csv``. Crossings passed 8 of 8, equiv proved
6,169 of 6,169 registers against the synthesized netlist, and the RTL match
6,224 of 6,250, the rest on random runs. The locked testbench passed on the
RTL and, in gatesim, on both netlists. The clock report passed in both
modes at both corners, the chains held 770 or 771 flops with the five reset
flops off them, and the scan shift and four-state simulations passed.

The figures against release 1.3 (run r23b) and release 1.2 (run r22) are
listed below.

===========================  ===========  ===========  ===========
Figure                       r22 (1.2)    r23b (1.3)   r26 (1.4)
===========================  ===========  ===========  ===========
setup, worst                 +28.4 ps     +29.0 ps     +14.3 ps
hold, worst                  +11.5 ps     +4.9 ps      +5.0 ps
insertion, func SS           340.0 ps     340.4 ps     339.7 ps
insertion, shift SS          348.1 ps     348.2 ps     348.9 ps
skew, func SS and FF         27.4, 27.3   27.7, 27.6   27.9, 27.1
hold buffers                 1,974        1,974        1,856
synthesized cells            53,569       53,302       53,176
placed standard cells        55,964       55,964       55,619
spare clusters               35           35           34
power                        42.82 mW     42.80 mW     42.67 mW
drop, VDD and VSS            0.97, 1.41%  0.97, 1.41%  0.97, 1.41%
wire length                  288,377 um   289,484 um   285,275 um
mutants caught               28 of 30     28 of 30     28 of 30
===========================  ===========  ===========  ===========

5. Reset phase sweep
====================

``scripts/run_reset_phase.sh`` swept ``presetn`` from 200 ps after to
300 ps before the launch edge in 2 ps steps, in both scenarios, on three
netlists with six threads. On release 1.3's synthesized RTL (cell delays
of the slow corner, no wires) 55 of 502 phases failed, as in this line of a
reload phase 20 ps after the edge::

   reset_phase_probe: reload_sent changed at 27212.615 ns, 265 ps from the launch edge
   reset_phase_probe: request_toggle changed at 27212.632 ns, 282 ps from the launch edge
   omr_tb: reset_phase phase -20 ps failed with presetn -20 ps before the reload launch: STATUS reads 00000101 after 6 reads, a COMMIT got no apb_ready in 100 pclk cycles, and after a second APB reset STATUS reads 00000101 after 6 reads

On run r26's synthesized netlist all 502 passed (167 s), and on its final
netlist, with the wire delays of the flow's SPEF placed as buffers at the
load pins, all 502 passed too::

   run_reset_phase: reload calibration: request_toggle 247 ps after pclk edge 3, launch at edge 3; pass launch whole (62 s)
   run_reset_phase: 502 passed, 0 failed, 14 vvp runs, 437 s in all

The sweep was first run after run r26's sign-off of ``099dd88``, whose
bench lacked the ``reset_phase`` test. ``make signoff`` at ``bff8ebb`` ran
it again on the final netlist (502 passed, 353 s on ten threads).

6. Not checked
==============

- The review's own directed simulations and its crossings run on a
  tree-stage copy of run r25 are not part of the repository; the bench
  cases of the verification report, section 12, stand for them.
- The release 1.3 change was not rebuilt in this release.
- The bad-input runs of the flow checks were not repeated on run r26.
