..
   ===========================================================================
   r06_route.rst -- run r06: second full build to GDS, and run r07: hold
   repair on its routed database
   ===========================================================================

###############################################
Run r06: second full build, and the r07 repair
###############################################

Purpose
=======

Run r06 builds the block again from synthesis with the fixes that the whole
sign-off run of r05 called for (run record r05), and with the tree hooks of
commit ``9bbc263``, which no routed database had used yet:

- a 2.16 um gap under each guide line delay (the M4 spacing miss of r05),
- the trunk buffers' supplies connected before they are marked dont_touch
  (grid and IR of r05),
- a false path from ``scan_en`` to the pclk capture in the flow
  constraints, a path of the merged view only.

Run r07 takes the routed database of r06 through the new final stage, the
hold repair in both sign-off modes (``flow/scripts/eco_hold.tcl``).

Both were built with ``make WORK=... final`` at the commits named in
``runs/runs.csv``, r06 on eight threads, r07 on eleven.

Run r06
=======

Placement and tree
------------------

The macro script placed the line delays at 87.264 and 123.024 um, 2.16 um
above the banks and above each other. Detailed placement ended with 55,984
cells at 53.1% utilization and a setup WNS of +33.9 ps (flow constraints,
estimated parasitics). The tree hook connected the trunk buffers' supplies
without stopping on FLW-932:

.. code-block:: text

   clock_trunk: pin at 24.8 0.1, tap at 86.3 96.6 over 5804 flops
   post_cts: u_apb_clock_mux/u_mux         -18.1 ps from the free flops below the port
   post_cts: 54 clock gates, worst -12.5 ps, 109 balance buffers, 8 taps
   [INFO RSZ-0046] Found 2781 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3806 hold buffers.

The SRAM taps ended within 7.5 ps of their target, 60 ps ahead of the mean
arrival of the free flops.

Global and detailed routing
---------------------------

Global routing had no overflow. Its repair inserted 209 hold buffers in 140
seconds; in r05 the same step took about 14 minutes, most of it on the
``scan_en`` paths into the pclk capture that the new false path removes.
At global route: 61,028 cells, setup +1.35 ps and hold +10.0 ps with the
flow constraints and global-route parasitics.

Detailed routing took 1 h 59 min on eight threads (other runs shared the
machine) and ended with no violation:

.. code-block:: text

   [INFO DRT-0195] Start 19th stubborn tiles iteration.
       Completing 100% with 0 violations.
   Total wire length = 267073 um.

Final stage
-----------

This build ran the final stage as it stood before the hold repair
(fill, final report, GDS). The flow's own report, with its extraction:
setup +31.4 ps, hold -9.8 ps (total -393 ps), and a grid drop estimate of
5.28% fed over every top strap. The routed picture is ``runs/r06_route.png``.

The ECO trials
==============

The hold repair script was tried on the routed database of r05 before r06
ended. Its repair part worked at once: the shift round read -15.0 ps at FF,
the same figure as sign-off, and the functional round -0.2 ps, where
sign-off read -6.2 ps; hence the 12 ps margin. Its routing part failed
twice:

- A global route inside the round (``global_route -start_incremental``)
  guided every net anew, and the detailed router routed the whole block
  again over the old wires: ``Completing 40% with 546138 violations``.
  Stopped.
- With the stored guides kept and only the touched nets unrouted and guided
  to the new pins, the router's first pass still ripped up and routed every
  net, again over the old wires: ``Completing 30% with 543866 violations``.
  Stopped.

The router's first pass routes every net from its guides whatever wires it
finds, so the last round now removes every signal wire and routes the whole
block within the stored guides. That costs a full detailed route, about
two hours here, and that is run r07.

Whole sign-off run of r06
=========================

``signoff run signoff/omr.toml -j 4 --out build/signoff/r06 --record`` on
the final database and the synthesized netlist of r06, both modes at SS, TT
and FF, 48 minutes beside the r07 build. It wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL omr (not signed off): 24 passed; failed: grid, routing, ir; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=53569 ... cell_area_um2=7579.7 wire_length_um=2.6707e+05
   power_mw=57.526 ... setup_slack_ns=0.03143 hold_slack_ns=-0.010838 ...

Grid and routing failed only on their pending rows, whose misses are gone:

.. code-block:: text

   fail pending/pins: nothing fails under the pending row omr:grid:pins: remove the row
   fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
        omr:routing:rules/Metal_Spacing/M4: remove the row

Both rows are removed. The trunk buffers' supplies are connected and the
M4 spacing violation at the line delay is gone. With the rows removed,
``signoff run signoff/omr.toml --only grid,routing,slack,ir -j 8 --record``
on the same database gave:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 119 s
   OPEN  slack        42 of 45 items passed, 221 s
   OPEN  ir           0 of 2 items passed, 572 s
   PASS  routing      6 of 6 items passed, 646 s

The recorded figures did not change. The other misses:

.. code-block:: text

   fail hold/func/FF: -0.002821 ns, apb_wdata[7] to u_apb_regs/write_data_q[7]$_DFF_P_/D; 6 of 12702 endpoints miss
   fail hold/shift/TT: -0.000281 ns, scan_in[6] to u_class_sum/total[5]$_DFF_P_/SI; 1 of 19233 endpoints miss
   fail hold/shift/FF: -0.010838 ns, u_config_sync/reload_sent$_SDFFE_PP0P_/QN to
        u_config_sync/u_request_sync/stage1$_DFF_P_/SI; 130 of 19233 endpoints miss
   fail drop/VDD: 5.7353 % (at most 3), 40.1 mV at u_guide_line1/u_macro (5.26, 139.968)
   fail drop/VSS: 6.2104 % (at most 3), 43.5 mV at u_guide_line0/u_macro (5.26, 103.824)

Setup met in both modes at every corner (+31.4 ps at SS in func). The drop
was read from ``build/signoff/r06/ir/VDD.voltage.csv`` in 20 um squares of
M1: from 6 to 14 mV in the east half, 15 to 27 mV in the middle, and 26 to
40 mV in the northwest, where the logic is densest and the line delays
stand, 24 um west of the first VDD feed column. The grid needs feed points
or straps nearer the west edge; that is a floorplan change and has not been
made. DRC passed on the 58 of 289 windows that the deck drew, with 29,395
markers in 18 rules that stock blocks break too left unjudged by it.

Project checks on the routed database of r06
============================================

======================  =====================================================
Check                   Result
======================  =====================================================
targets                 pass: utilization 53.12% placed (54.95% routed,
                        reported), keep-outs, pin sides, SRAM orientation,
                        SLVT 25.0%, signal wires on M1 to M7, 8 chains
slices                  pass, 1,542 of 1,542 on their slots
chains                  pass, lengths 769 and 770, 14 first stages
scan shift              pass, 29 s
four-state              pass
clock, func, SS         pass: insertion 343.0 ps, skew 31.2 ps, gate
                        imbalance 10.4 ps, port offset 19.5 ps, SRAM lead
                        53.4 to 68.4 ps
clock, func, FF         pass: insertion 240.7 ps, skew 31.5 ps, gate
                        imbalance 9.7 ps, port offset 22.3 ps, SRAM lead
                        31.7 to 45.6 ps
clock, shift, SS        fail: gate imbalance 45.9 ps, port offset 46.8 ps
                        (APB domain early); skew 68.4 ps, SRAM lead 51.3 to
                        66.3 ps
clock, shift, FF        fail: gate imbalance 40.3 ps, port offset 39.4 ps;
                        skew 63.6 ps, SRAM lead 29.8 to 43.7 ps
======================  =====================================================

The functional clock figures and the SRAM lead at FF, open since r05, are
met. The tree hook had placed the mux tap 18.1 ps early at the tree stage;
after routing the APB domain's gates come 30 to 46 ps early in shift. The
shift mode runs at 200 MHz, and its timing is judged by sign-off's slack
check, which met setup and missed hold as listed above.

Run r07: hold repair on the routed database
===========================================

``make WORK=build/r06 NUM_CORES=11 final`` at commit ``2a38260`` reran only
the final stage of r06, since only its inputs had changed. The repair's own
lines, from ``6_eco_shift.log`` and ``6_eco_func.log``:

.. code-block:: text

   eco_hold: shift  before slow   hold worst     +1.3 ps, total       +0.0 ps, setup worst   +616.6 ps
   eco_hold: shift  before fast   hold worst    -10.8 ps, total     -524.5 ps, setup worst   +783.9 ps
   eco_hold: shift, 703 buffers added, 1403 nets unrouted and guided again (0 new)
   eco_hold: func   before slow   hold worst     -9.7 ps, total      -17.9 ps, setup worst    +31.4 ps
   eco_hold: func   before fast   hold worst     -9.8 ps, total      -30.6 ps, setup worst   +264.1 ps
   eco_hold: func, 85 buffers added, 164 nets unrouted and guided again (85 new)
   eco_hold: func, every signal wire removed, 58722 nets to route within their guides
       Completing 100% with 0 violations.
   eco_hold: func   after slow   hold worst    +18.8 ps, total       +0.0 ps, setup worst    +26.4 ps
   eco_hold: func   after fast   hold worst    +10.4 ps, total       +0.0 ps, setup worst   +263.1 ps

The shift round read -10.8 ps at FF, the same as sign-off on r06. The
functional round read about -10 ps at both corners because the nets that
the shift round left unrouted count no wire delay there; it over-repaired
by that much, which is why the shift round goes first. The "0 new" of the
shift round counts nets without stored guides, and the buffers' new nets
were found with guides already; the junction guides to each new pin were
added either way, and the router met no missing guide.

The routing pass took about 90 minutes on eleven threads, pin access
included, and ended with no
violation. The flow's final report then read setup +26.4 ps and hold
+8.2 ps (total 0) at 61,816 cells, and a grid drop estimate of 5.29%. The
routed picture is ``runs/r07_route.png``.

Whole sign-off run of r07
=========================

``signoff run signoff/omr.toml -j 12 --out build/signoff/r07`` on the final
database of r07, both modes at SS, TT and FF, 26 minutes:

.. code-block:: text

   SIGNOFF FAIL omr (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: ir
   figures: ... setup_slack_ns=0.026385 hold_slack_ns=0.0085 ...

Hold met in both modes at every corner: slack failed only on its pending
row, which had nothing left to fail (worst hold +8.5 ps, setup +26.4 ps).
Bench, gatesim, equiv, crossings, structure, grid, electrical, clocks and
the rest passed, and the drop was unchanged (5.74% and 6.21%). But the block
routed again in the repair's session fails the layout checks:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 444 ...   (M3 2903, M4 492, M5 14, M6 3)
   fail rules/Min_Area/M2: 14470 ...       (M3 799, M4 643, M5 204)
   fail rule/V1.M2.EN.2: 18729 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   fail rule/M3.S.6: 1026 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS:
        on M2 at 98.616 79.875 um, on M2 at 70.674 115.137 um, ...

The detailed router had reported no violation. The DEF of r06 holds 90,971
RECT patch shapes and that of r07 only 351, so the router's patches (minimum
area, via enclosure) were not kept in the repair's session; the seven
missing GDS shapes are 3 nm M2 segments with a zero end extension, such as
``NEW M2 ( 98505 79875 ) ( 98610 * ) ( 98613 * 0 )`` on net4313. Why the
patches were not written there has not been found; the same router options
as the flow's routing stage were given.

The repair therefore stays behind ``HOLD_ECO=1`` and is off by default, so
that ``make final`` builds the r06 layout, whose sign-off record is
``runs/signoff.csv``. The next attempt should repair hold inside the flow's
own routing session (a hook after detailed routing, as the flow's antenna
loop does), so that the router keeps its state and its patches.
