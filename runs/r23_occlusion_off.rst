..
   ===========================================================================
   r23_occlusion_off.rst -- OCCLUSION_OFF on the spares of release 1.2
   ===========================================================================

###################################################
Run record r23: OCCLUSION_OFF on the spare cells
###################################################

1. Runs
=======

Release 1.3 adds OCCLUSION_OFF to release 1.2's layout in the metal layers
alone (Sechelt-OMR metal-only changes, section 1). The runs below decided
it. They ran on one machine, laid anew for this release, with twelve or
eight threads.

=====  ===========  ==========================================================
Run    Commit       Build and outcome
=====  ===========  ==========================================================
r23    ``442ce6c``  clean checkout, empty build folder, ``make signoff
                    NUM_CORES=12``: release 1.2 rebuilt, SIGNOFF PASS (29
                    checks) and every project check passes; every database
                    equal to run r22's (global placement 783f5e5a, detailed
                    route a234144d)
r23a   ``5297ce5``  the change on run r23's final database: routed clean,
                    sign-off FAIL in equiv, rtl, routing and record
                    (findings E-1 and E-2)
r23b   ``d8bdf80``  the change again on the same database: sign-off 29
                    checks passed, record failing only for want of its rows;
                    the run with ``--record`` wrote them
r24    ``7230955``  clean checkout of ``de11705``, empty build folder,
                    ``make final``; the checkout moved to ``7230955`` and
                    ``make -k -j3 signoff``: release 1.2 and the change both
                    SIGNOFF PASS and every project check passes; databases
                    equal to runs r23 and r23b; the release run
=====  ===========  ==========================================================

2. Spares taken
===============

``eco/occlusion_off/eco.tcl`` took 46 of the 595 free spares in ten
clusters: 12 DFFHQNx1, 14 inverters (12 INVx1, an INVx3 and an XNOR2 with a
grounded input), 9 NAND2 (two of them AOI21 with B grounded), 8 NOR2 (one
an OAI21 with B tied high), an AOI21, an OAI21 and an AOI22.
The distances are from each cell to the centre of the pins it serves, as
the script's log gives them.

========  ===========================================  ================================  ============
Cluster   Cells                                        Function                          Distance
========  ===========================================  ================================  ============
``x4y0``  NAND2                                        read                              25.8 um
``x4y1``  2 NAND2, 2 NOR2, AOI21, OAI21, INV           read                              1.3-23.9 um
``x4y2``  2 DFF, 2 NAND2, 2 NOR2, AOI21, OAI21, 2 INV  register, crossing, slot 1, read  2.2-23.5 um
``x4y3``  2 DFF, 2 INV, NAND2, NOR2                    register, committed, read         0.7-18.8 um
``x4y4``  DFF, INV                                     stage 10                          12.4-16.7 um
``x5y2``  2 DFF, INV, NAND2, NOR2                      copies, read                      14.4-24.5 um
``x5y3``  2 DFF, AOI22, 2 INV                          pending, slot 0, select           12.7-20.0 um
``x5y4``  DFF                                          stage 11                          17.0 um
``x6y3``  2 DFF, 2 INV, INVx3, XNOR2, AOI21, NOR2      stages 12 and 13, mask            1.5-18.4 um
``x6y4``  INV                                          mask bit 6                        30.2 um
========  ===========================================  ================================  ============

The inverter of mask bit 6 lies 30.2 um from its pins because the cluster
beside the decision unit had used its three inverters. Each new flop takes
the leaf of the peer register nearest to it, for example
``clknet_1_0__leaf_u_apb_regs/match_gain_clock`` for the APB register and
``clknet_leaf_86_clk_trunk_2_net_regs`` beside ``stage13_label`` for
stages 12 and 13.

3. Routing
==========

The change touches 93 nets: 46 new ones and 47 routed nets whose pins
changed (the nets tapped, the old D inputs of ``mask[7:6]`` and
``apb_rdata[8]``, the tie nets and the leaf clock nets). In run r23a the
router started from 1,011 violations after its first pass and ended clean
after five iterations in about 50 minutes, but it had also rerouted rule
nets of the clock tree that the change never touched, and sign-off's
routing check failed at the trunk::

   fail rules/Metal_Spacing/M5: 1 ... clk_trunk_0_net and u_window_prev/capture_clock at 25.302 27.980 um

Run r23b routes the 117 tree nets with a rule again whole and holds the
trunk to the LEF's spacing, as the release flow's hold repair does. It
started from 847 violations and ended clean in about 40 minutes. Sign-off
counts 151 nets rerouted in run r23b, against 362 in run r23a. The bound in
``signoff/omr_eco.toml`` is 250: the 93 touched nets and the 117 tree nets
(210) and 40 for neighbours that the router moves, which run r23b did not
need. No cell was added, removed, moved or resized (frozen: base layers,
pins, pin order and outline kept).

4. Sign-off
===========

Run r23b's sign-off of ``signoff/omr_eco.toml`` passed every check but
record, which had no rows yet::

   SIGNOFF FAIL omr_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run with ``--record`` wrote the rows that ``runs/signoff.csv`` now holds
for ``omr_eco``. The project's checks on the change's database passed
(``scripts/run_signoff_eco.sh``): the released testbench on the change's
netlists (gatesim), slices, chains (8 chains intact, the 12 new flops among
the 16 clocked flops off the chains), scan shift simulation, the clock
report in both modes at SS and FF with the new flops among the core flops,
hold buffers (1,974, none added) and the four-state simulation of the
patched RTL. The target check first failed on utilization, judged on the
final database, and passes when it is judged on release 1.2's placed
database, as for release 1.2 (53.42%). Its checks of the used spares were
seen to fail on three bad inputs: the list applied to release 1.2's
database (46 outputs drive nothing), a name that is no spare, and a list
that leaves one used spare out (tie, open input and ``dont_touch`` faults).

5. Against release 1.2
======================

The table sets run r23b beside run r23, which is release 1.2 rebuilt bit for
bit. Clock figures come from the project's clock report.

==============================  ===============  ===============
Figure                          r23 (1.2)        r23b (1.3)
==============================  ===============  ===============
Setup, worst (func SS)          +28.4 ps         +29.0 ps
Hold, worst (FF, both modes)    +11.5 ps         +4.9 ps
Insertion, func SS and FF       340.0, 234.4 ps  340.4, 234.8 ps
Insertion, shift SS and FF      348.1, 234.4 ps  348.2, 234.8 ps
Skew, func SS and FF            27.4, 27.3 ps    27.7, 27.6 ps
Skew, shift SS and FF           36.0, 27.3 ps    36.0, 27.6 ps
Gate imbalance, shift SS        20.1 ps          19.7 ps
SRAM lead, func SS              49.2-67.7 ps     49.4-67.9 ps
Power                           42.82 mW         42.80 mW
Drop, VDD and VSS               0.97%, 1.41%     0.97%, 1.41%
Wire length                     288,377 um       289,484 um
Cells                           55,890           55,890
Hold buffers                    1,974            1,974
==============================  ===============  ===============

The worst hold path of the block is now the new one from the slot 0 flop to
the copy 0 flop at FF, +4.9 ps, below the 12 ps margin of the release's
hold repair (finding E-5). No hold buffer may be added, and none was
needed. In run r23a, with the tree's rule nets kept, shift insertion at SS
was 349.0 ps; routed again in run r23b, it is 348.2 ps.

6. Unchecked
============

- The change's script ran on two rebuilds of release 1.2 (runs r23 and
  r24), but both rebuilds, like run r22, gave the same database bit for
  bit, so a rebuild that places differently (as run r19's did) has not been
  tried. The script uses no instance name or coordinate, and its dry run on
  run r23's tree-stage database chose the same spares.
- The layout picture (``runs/r23_occlusion_off.png``) marks the new nets;
  at its scale the 46 cells are smaller than a pixel and sit at the ends of
  the marked wires.
- No check compares the clock tree's wires before and after the change's
  route, beyond the clock report's figures.
