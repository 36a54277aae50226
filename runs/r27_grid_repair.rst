..
   ===========================================================================
   r27_grid_repair.rst -- release 1.5, the supply grid repair
   ===========================================================================

##########################################
Run record r27: supply grid shapes and gaps
##########################################

1. Runs
=======

Release 1.4's GDS (run r26) breaks the kit's layout rules where sign-off's
sampled drc check does not look. Release 1.5 repairs the supply grid on
release 1.4's final database in the metal layers alone (Sechelt-OMR
metal-only changes, section 2). The runs below decided it, on one machine.

======  ===========  =========================================================
Run     Commit       Build and outcome
======  ===========  =========================================================
r26     ``c691db6``  release 1.4 rebuilt from a fresh checkout with an empty
                     build folder, ``make final NUM_CORES=10``:
                     ``6_final.odb`` 43013f1a, bit for bit run r26's
r27a    ``c691db6``  first form of the repair, uncommitted: the M7 piece removed and all
                     12,704 M3 pads of the via stacks made 38 nm tall, 2 nm
                     at each end; sign-off failed routing (59 pad corners in
                     the LEF's M3 line-end keep-out), frozen (M3 and M8 were
                     listed as frozen) and goals (VDD and VSS counted as
                     rerouted against a goal of none)
r27     ``c2f1ec2``  the repair as committed: the M7 piece and its V7 array
                     removed, 2,295 pads made 37 nm tall on the side with
                     room (2,294 at the top, one at the bottom); SIGNOFF PASS
                     omr_grid_repair, 29 checks, recorded in
                     ``runs/signoff.csv``; the drc draw of ``--seed 19``
                     passes; the metal gap check fails on M1 only
======  ===========  =========================================================

The release build, a clean checkout through ``make signoff`` and the release
run, is in the README, section 6.

2. What the GDS broke
=====================

``signoff run signoff/omr.toml --only drc --seed 19`` on release 1.4::

   FAIL  drc          3 of 5 items passed, 557 s
           fail rule/M7.W.5: 2 of 'Min. vertical width of M7 : 44nm' at (3.75, 121.95) in omr, (3.75, 121.94) in omr; stock blocks have none
           fail rule/V7.AUX.1: 14 of 'V7 must be inside M7 and M8' at (3.52, 121.93) in omr, (3.60, 121.93) in omr, (3.67, 121.93) in omr and 11 more; stock blocks have none
           note: the deck ran on 58 of the die's 289 windows; --seed draws others

``scripts/check_metal_gaps.py`` on release 1.4's GDS (whole die, 1 min 53 s)::

   check_metal_gaps: M3 smallest gap at edges of 36 nm or less: 21.0 nm
   check_metal_gaps: M4 smallest gap at line ends: 44.5 nm
   check_metal_gaps: FAIL S.2 M1: 8854 places, gaps 18.0 to 24.0 nm
   check_metal_gaps: FAIL S.4 M1: 4367 places, gaps 19.0 to 29.0 nm
   check_metal_gaps: FAIL S.5 M1: 2301 places, gaps 18.0 to 30.0 nm
   check_metal_gaps: FAIL S.2 M3: 2295 places, gaps 21.0 to 21.0 nm
   check_metal_gaps: FAIL extent M7: 1 places, gaps 16.0 to 16.0 nm
   check_metal_gaps: FAIL inside V7: 14 places
   check_metal_gaps: FAIL, 17832 places fail

Causes, read from the database and the GDS:

- M7: the 0.16 um channel between the halos of ``u_guide_line0`` (top
  120.864 um) and ``u_guide_line1`` (bottom 123.024 um) cuts the core grid's
  M7 strap at x 3.480 um to a VDD piece 16 nm tall, and the grid generator
  puts a V7 array (``via7_8_544_16_1_7_78_78``) of seven 32 nm cuts on it.
  No V6 lands on it: it joins only the M8 strap.
- M3: every pad is 90 x 34 nm, the union of ``VIA23_1_3_36_36`` (90 x 28)
  and ``VIA34_1_2_58_52`` (80 x 34). All 2,295 failures are a signal wire's
  side 21 nm from a pad's end, where the LEF's line-end rule on M3 (ends
  under 25 nm) does not apply.
- M1: the cells' M1 with the grid's M1 and no VIA12 has no failure; the
  cells with the VIA12 enclosures have all 15,522. 71,352 of the 174,149
  enclosures stand out of their pin (most often by 11 nm past its end).

3. The repair
=============

``make grid-eco`` on run r26's database::

   pad_plan: 2294 grow up, 1 grow down, 0 unresolved
   eco: removed VDD M7 piece (3.480 121.936) (4.024 121.952), 0.016 um along its direction
   eco: removed VDD via via7_8_544_16_1_7_78_78 at (3.491 121.928) (4.013 121.960), M7 to M8
   eco: 1 supply pieces and 1 vias removed
   eco: 2295 M3 pads of via stacks made 0.037 um tall, as planned in build/omr/reports/asap7/omr/grid_repair/pad_plan.txt

``scripts/check_metal_gaps.py`` on release 1.5's GDS::

   check_metal_gaps: M3 smallest gap at edges of 36 nm or less: 27.0 nm
   check_metal_gaps: FAIL S.2 M1: 8854 places, gaps 18.0 to 24.0 nm
   check_metal_gaps: FAIL S.4 M1: 4367 places, gaps 19.0 to 29.0 nm
   check_metal_gaps: FAIL S.5 M1: 2301 places, gaps 18.0 to 30.0 nm
   check_metal_gaps: FAIL, 15522 places fail

Sign-off of the repaired database with ``--record``::

   PASS  frozen       21 of 21 items passed, 229 s
   PASS  routing      6 of 6 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS omr_grid_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +14.3 ps, hold +5.0 ps, 42.67 mW and a drop of 1.41%, as run
r26 (``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
0, ``nets_rerouted`` 2: VDD and VSS). The drc draw of ``--seed 19`` on it::

   PASS  drc          3 of 3 items passed, 577 s

4. M1
=====

``eco/grid_repair/m1_trials.py`` on release 1.4's GDS (15 minutes, by hand)::

   m1_trials: 174149 VIA12 enclosures, 71352 stand out of their pin
   m1_trials: as drawn: 15522 failures, S.1 0, S.2 8854, S.3 0, S.4 4367, S.5 2301
   m1_trials: trial A, enclosures 38 nm tall: 144342 failures, S.1 0, S.2 140045, S.3 0, S.4 800, S.5 3497
   m1_trials: trial B, protrusions widened along the pin: 23049 failures, S.1 541, S.2 19028, S.3 5, S.4 1635, S.5 1840

Neither fill helps, since a protrusion's new edges meet the pins beside
it, so the M1 failures stay open (``signoff/pending``).
