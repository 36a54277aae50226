..
   ===========================================================================
   integration.rst -- chip integration notes for the omr block
   ===========================================================================

################################
Sechelt-OMR integration notes
################################

1. Design
=========

The block ``omr`` is integrated as one flat ASAP7 hard block of 163.08 x
163.08 um with two clock domains, seven SRAM macros and 8 scan chains. Its
ports, registers and their rules are given in the Sechelt-OMR interface
description, and its structure and budgets in the Sechelt-OMR block
specification.

The figures in these notes come from run r26, the routed build of release
1.4 that the views of section 9 were written from, unless a row names
another run. Run r26 is signed off: ``make signoff`` on a clean checkout
ends in ``SIGNOFF PASS omr: 28 passed`` with every one of the project's own
checks passing (README, section 6). The checks frozen, antenna, rebuilt,
levels and faults do not apply to the block. After sign-off extraction, the
worst slack over both modes and all corners is +14.3 ps for setup (func SS)
and +5.0 ps for hold (shift FF).

Release 1.5 is run r27: release 1.4's final database with the supply grid
repair (Sechelt-OMR metal-only changes, section 2). It removes one M7
piece of VDD and its V7 array in the channel between the line delays, and
lengthens 2,295 M3 pads of the grid's via stacks by 3 nm. No cell, signal
wire, pin or fill changes, so every figure of these notes holds for it, and
of the views only the GDS differs from release 1.4's (section 9.1); the
chip takes release 1.5's GDS and keeps release 1.4's other views. Its M1 still breaks the design rule manual's
short-edge gaps in 15,522 places at the router's VIA12 enclosures, which
the chip's own rule check of the block will show (README, Open).

Release 1.4 is a new layout of the RTL, with OCCLUSION_OFF and the fixes of
section 10.3. The outline, floorplan, macro places, pin edges and layers,
and supply grid are those of release 1.2, while the placement, the pin
positions within each edge's group and the chains are new, so the chip must
read this release's LEF and netlist.

2. Outline, pins and macros
===========================

2.1 Outline
-----------

The outline is derived in the Sechelt-OMR block specification, section 8.2.
The values of run r26 are listed below. The cell counts include the
macros and leave out the fill and decap cells.

========================  ==============================  ====================
Item                      Value                           Source
========================  ==============================  ====================
die                       163.08 x 163.08 um              set in the flow
core                      1.08 to 162.00 um in x and y    set in the flow
utilization               53.3% (54.5% routed)            placed, run r26
placed cells              56,272 (52,526 without tap      placed, run r26
                          cells), 646 of them spares
cells after routing       59,162 (55,416 without tap      routed, run r26
                          cells), 646 of them spares
signal layers             M2 to M7                        set in the flow
power grid                M1 and M2 rails to M9 straps    routed, run r26
supply pins               VDD and VSS straps on M8, M9    abstract, run r26
========================  ==============================  ====================

2.2 Pins
--------

The ports are placed on the sides below, next to the logic that serves them.
Pins on the west and east sides are on M6, and pins on the south and north
sides on M5. Positions are pin centres in um from the lower-left die corner.
The table is written from the final database by
``scripts/integration_tables.tcl`` (section 11.2). When the block is placed
again, the pins can move within the ranges of the Sechelt-OMR block
specification, section 8.4, and the abstract LEF of the release run is then
the reference.

.. include:: integration_tables.rst
   :start-after: .. pins
   :end-before: .. macros

The ``clk`` pin is larger than the others, 0.072 um wide and 0.288 um deep,
and sits at the mouth of the previous-frame channel between the first two
window banks.

2.3 Macros
----------

The seven SRAM macros are the kit's ``fakeram`` views, placed as listed
below. The table comes from the same script as the pin table.

.. include:: integration_tables.rst
   :start-after: .. macros

The macros have typical-only Liberty views and no drawn layout in the kit.
The GDS carries them as empty cells, to be replaced by the chip's memory
views (section 9.1).

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` enters at the south edge near the southwest corner (x = 24.78 um) and
runs in a trunk of large buffers to a tap point at (86.6, 96.6) um, from which
the tree fans out. ``clk`` and ``pclk`` are asynchronous to each other and
need no phase relation.

The port budgets of section 6 count from the mean clock arrival at the
block's registers. The chip's clock tree must therefore balance the insertion
delay below against the registers that talk to the block. The figures are
those of ``scripts/clock_report.tcl`` on the routed database of run r26 in
the functional mode, with the flow's extraction.

=====================================  ========  ========  ==========
Item                                   SS        FF        Limit
=====================================  ========  ========  ==========
insertion delay, core flops            339.7 ps  236.2 ps  350 ps
skew, core flops                       27.9 ps   27.1 ps   80 ps
port registers from mean arrival       15.6 ps   17.5 ps   30 ps
=====================================  ========  ========  ==========

The Liberty models of section 9 carry the block's clock latency as minimum
and maximum clock tree path arcs of ``clk`` and ``pclk``, without derates, so
the chip must time them with propagated clocks. For the rising edge of
``clk`` these arcs span 219.7 to 311.3 ps in the SS model and 149.7 to
218.8 ps in the FF model of run r26.

3.2 Resets
----------

Both reset inputs are active low and can be asserted at any time. Their
release is synchronized inside the block. Every reset must last at least 4
cycles of its domain's clock, with both clocks running, and resets that
overlap must overlap for at least 4 ``pclk`` cycles, as given in the
Sechelt-OMR interface description, section 5.1.

At power-up, ``rst_n`` and ``presetn`` are asserted together with both clocks
running (Sechelt-OMR interface description, section 5.2). The block then
starts with the register defaults as its committed set, and software follows
the start procedure of section 4.1.

A core reset alone loses every line, record and mask that the block holds.
After it, software must follow the start procedure of section 4.1 again.

An APB reset alone returns the registers to their defaults but keeps the
committed set in use. A COMMIT copies every register, so all configuration
registers must be written again before the next COMMIT, or that COMMIT
applies the defaults.

4. Software procedures
======================

4.1 Start
---------

The block is started after power-up and after every core reset as follows:

#. If the configuration is to differ from the committed set, write the
   configuration registers and ``CONTROL.COMMIT``.
#. Hold all four sources so that each will next offer the first item of one
   common frame, with its frame marker set.
#. Wait until ``STATUS.CORE_RESET`` reads 0, and write ``CONTROL.START``.

The readies stay low until START has arrived, so the sources can already offer
their first items. A START written while the core is in reset is discarded.

4.2 Commit
----------

A new configuration is applied as follows:

#. Write the configuration registers in any order.
#. Write ``CONTROL.COMMIT``.
#. Poll ``STATUS.BUSY`` until it reads 0.

The new set applies from the first frame whose first item arrives on any
stream after the COMMIT has arrived, and ``BUSY`` reading 0 shows that it has.
Because the luma and label streams run ahead of the guide, the next frame is
often opened well before the guide reaches it. To apply a set to a given
frame, software must therefore see ``BUSY`` read 0 before any source offers
that frame's first item. ``STATUS.SWITCHED`` reads 1 once the first mask of a
frame that uses the new set has been launched.

4.3 Flush
---------

The last line of a frame is emitted while the next frame's first line enters.
When no next frame follows, the line is emitted as follows:

#. Poll ``STATUS.LINE_PENDING`` until it reads 1.
#. Write ``CONTROL.FLUSH``.

A FLUSH written before ``LINE_PENDING`` is set does nothing, and the line
then stays pending until the next frame or a later FLUSH.

5. Stream sources
=================

The guide source must leave at most 5 idle cycles between two pixels of a
line, and at most 4 before pixel 127 while the block holds the next line. A
longer gap is legal but lengthens the mask latency beyond 20 cycles. The luma
and label sources must run ahead of the guide source, because a guide line
waits until the luma lines and block rows that its pass reads have arrived.
The interpolator must take a mask in every cycle in which ``mask_valid`` is
high, because the mask output has no ready.

6. Port timing
==============

The block is closed against the port budgets below. Each delay is the part
of the cycle left to the chip's path outside the port, counted from the mean
clock arrival at the block's registers, and the chip's paths must fit in it.

===========  =====  ===========  ============
Ports        Mode   Input delay  Output delay
===========  =====  ===========  ============
luma_*       func   0.55 ns      0.55 ns
guide_*      func   0.45 ns      0.45 ns
label_*      func   0.40 ns      0.40 ns
mask_*       func                0.35 ns
apb_*        func   5.0 ns       5.0 ns
scan_*       func   40%          40%
all ports    shift  40%          40%
===========  =====  ===========  ============

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and every
output to drive 5 fF. A stronger load or a weaker driver at the chip level
must be timed again with the block's Liberty models.

7. Power
========

7.1 Supply pins
---------------

The chip's supply connects to the block's VDD and VSS pins, which are the M8
and M9 straps of its grid (Sechelt-OMR block specification, section 8.7). In
the database only the M9 straps are block terminals. The abstract LEF also
makes the M8 straps pins, so that the chip can connect on either layer. The
straps of run r26 are listed below.

===  =====  ======  ======  =======  =======================  ================
Net  Layer  Straps  Width   Pitch    First strap              Extent
===  =====  ======  ======  =======  =======================  ================
VSS  M9     27      2.0 um  6.0 um   left edge at x = 3.08    y 1.07 to 162.01
VDD  M9     26      2.0 um  6.0 um   left edge at x = 6.08    y 1.07 to 162.01
VSS  M8     27      2.0 um  6.0 um   lower edge at y = 3.08   x 2.81 to 161.08
VDD  M8     26      2.0 um  6.0 um   lower edge at y = 6.08   x 3.48 to 158.08
===  =====  ======  ======  =======  =======================  ================

The M8 straps with lower edges from y = 87.08 to 156.08 um start further
west, at x = 1.31 um (VSS) and 1.98 um (VDD).

7.2 Feed plan and drop
----------------------

The block's share of the chip's static IR drop is 3% per rail, 21 mV at the
typical 0.7 V. The drop analysis of sign-off assumes the bump plan of the
Sechelt-OMR block specification, section 10, with 16 um bumps on a 50 um
pitch, each centred on the nearest M9 strap of its rail. It feeds each rail
at 81 points, three on each of the three M9 straps under each of nine bumps,
as written to ``signoff/omr_power.toml`` by ``scripts/power_sources.py``.
The bump centres are listed below.

====  ======================  ======================
Rail  Bump centres x (um)     Bump centres y (um)
====  ======================  ======================
VDD   25.08, 73.08, 127.08    25, 75, 125
VSS   52.08, 100.08, 148.08   50, 100, 150
====  ======================  ======================

The chip's bump map must provide at least these bumps, one of each rail over
the window banks (x = 1.1 to 96.0 um, y = 1.1 to 85.1 um). With them, run r26
reached a static drop of 0.97% on VDD (6.81 mV) and 1.41% on VSS (9.85 mV),
both at ``u_guide_line1`` on the west edge (x = 5.26 um). The limit is met.
The analysis counts 28.0 mW of macro power: each window bank's view gives
2.83 mW and 0.7 mW is added to it, and the three 128x64 macros are taken at
their views' 13.9 mW in all, above the 1.2 mW each that the requirements
assume (Sechelt-OMR block specification, section 10).

8. Test mode
============

``test_mode`` is held at 1 for the whole test and changes only while both
resets are asserted. ``scan_en`` is free in test mode and can toggle on every
pattern. All scan flops shift on ``clk`` at 200 MHz, because a test clock mux
clocks the APB domain from ``clk``. In test mode the reset synchronizers are
bypassed, so ``rst_n`` and ``presetn`` act directly and must be driven as
synchronous inputs of ``clk``. The scan ports are listed
below.

==============  ===  =====  ================================================
Port            Dir  Width  Use
==============  ===  =====  ================================================
``test_mode``   in   1      1 for the whole test
``scan_en``     in   1      1 to shift, 0 to capture
``scan_in``     in   8      chain inputs, chain k starts at ``scan_in[k]``
``scan_out``    out  8      chain outputs, chain k ends at ``scan_out[k]``
==============  ===  =====  ================================================

The 8 chains hold 770 or 771 flops each in run r26, and no spare flop is on
a chain. The five reset synchronizer flops (two for ``rst_n``, two for
``presetn`` and the first stage of the APB logic reset's chain) have an
asynchronous reset or set and no scan twin, so they are on no chain. The data synchronizer flops (14 first stages and their second
stages) are scan flops on the chains, and no chain ends on a first stage.
Every chain ends on a ``clk`` flop (Sechelt-OMR block specification, section
8.6).

The chains are stitched by location after global placement, so their order
belongs to the netlist and changes whenever the block is placed again. The
order must therefore be read from the hand-off netlist of the release run.
Each scan flop takes its scan input from the inverted output of the flop
before it, so the shifted data inverts at every flop, and test patterns must
be generated from the netlist's chain order. The RTL ties ``scan_out`` to 0,
so the chains can be tested only on the netlist. Shift timing is given by the
``shift`` SDC (5 ns period, all ports at 40%), and the Liberty models do not
cover test mode (section 9.2).

9. Hand-off views
=================

9.1 Views
---------

``make views`` writes the views below from a final database into one folder,
each in its own tool session. They are rebuilt from the repository and never
committed. The folder of run r26 was written from the signed-off database
``build/omr/results/asap7/omr/base/6_final.odb``. ``make grid-views`` writes
release 1.5's folder, ``build/omr/views_grid_repair``, from run r27's
database ``build/omr/results/asap7/omr/grid_repair/6_final.odb``, and the
read-back passes on it as on run r26's. Against run r26's folder, written
in the same session, ``omr.lef``, ``omr.v``, ``omr_phys.v`` and both
Liberty models are byte for byte the same, ``omr.spef`` differs only in its
date line and the two SDC files only in the order of four derate lines,
while ``omr.gds`` holds the repair and the GDS note names its source.

================  ===========================================  =============
File              Content                                      Corner, mode
================  ===========================================  =============
omr.gds           the flow's GDS of the block, copied          all
omr_gds_note.txt  the macros without drawn layout              all
omr.lef           abstract: pins, obstructions on M1 to M7,    all
                  VDD and VSS pins on M8 and M9
omr_ss.lib        timing model, library ``omr_ss``             SS (0.63 V,
                                                               100 C), func
omr_ff.lib        timing model, library ``omr_ff``             FF (0.77 V),
                                                               func
omr.v             netlist without physical-only cells          all
omr_phys.v        netlist with fill, decap and tap cells and   all
                  supply connections
omr.spef          parasitics of the routed block               SS and FF
omr_func.sdc      constraints of the functional mode           func
omr_shift.sdc     constraints of the scan shift mode           shift
manifest.txt      source database and SHA-256 of every file    all
================  ===========================================  =============

The abstract covers M1 to M7 whole, so the chip can route over the block on
M8 and M9 only, between the supply pins. The block's timing does not include
coupling to such wires. The abstract also covers the threshold-voltage
implant layers, which the cells' own views obstruct.

The GDS note of run r26 lists ``fakeram_256x128`` (4 placed),
``fakeregfile_128x64`` (2) and ``fakeram7_128x64`` (1). The kit has no GDS of
any of them, and the flow writes them as empty cells.

The physical-only cells are the platform's fill cells (``FILLER*``,
``DECAP*``) and its tap cell ``TAPCELL_ASAP7_75t_L``. In run r26 they are
86,580 of the 141,996 instances. ``omr.v`` leaves them out and is the same
netlist as the flow's ``6_final.v``.

The platform has one extraction rules file, ``rcx_patterns.rules``, with a
single process model (index 0) and no corner variants. One extraction
therefore serves both corners, and ``omr.spef`` is made in its own session
with it. On run r26 it is identical to the flow's ``6_final.spef`` apart
from the date line.

The SDC files are the sign-off constraints of ``constraints/`` as OpenSTA
writes them after reading them on the final database with both corners and
``omr.spef`` loaded. Their port delays carry the reference register that the
constraints pick as the one nearest the mean clock arrival, and they need no
further script.

9.2 Liberty models
------------------

Each model is written by OpenSTA's ``write_timing_model`` in a session that
loads that corner's cell Liberty only, the macro views, ``omr.spef`` and the
functional constraints. With both corners loaded, the FF model would take the
SS clock-to-output delays. The constraints are a run-time copy of
``constraints/omr_func.sdc`` without ``set_driving_cell``, which the model
would count into every arc through the clock port, and without
``set_load``, which would enter the clock-to-output delays on top of the
load axis of their tables. The models hold no derate and no clock
uncertainty, so the chip applies its own. Their limits are listed below.

* The clock-to-output arcs are the late ones only. Hold at the chip on paths
  from the block's outputs is therefore optimistic. On the outputs of the
  read-back check of run r26, the block's own early arrival lay up to
  97.0 ps (SS) and 50.4 ps (FF) before the model's. The chip must time hold
  from these outputs on the netlist with ``omr.spef``, or add that margin.
* The output tables leave out the resistance of the block's wire to the pin
  under the chip's load. At 5 fF the model of run r26 was within 2.8 ps (SS)
  and 2.7 ps (FF) of the block's own paths on every compared arc, and the
  error grows with the load.
* Test mode is not modelled. ``test_mode`` and ``scan_en`` have no arcs,
  because the functional constraints hold them at 0.
* Inputs that the block does not use (``apb_addr[1:0]``,
  ``apb_wdata[15:10]``, ``guide_data[31]`` and the top three bits of each
  luma and label word) and the ``apb_rdata[15:10]`` bits tied low have no
  arcs. VDD and VSS appear as input pins without arcs.
* The SRAM views are typical-only, so every arc through an SRAM is an
  estimate.

9.3 Read-back checks
--------------------

``make check-views``, the last step of ``make views``, reads every view back
with a tool and fails on any miss. The checks and their results on the views
of run r26 are listed below. Every check passed.

==========  ==================  ==========================================  ===========================
View        Read with           Compared                                    Run r26
==========  ==================  ==========================================  ===========================
omr.lef     OpenROAD            pin names, directions, layers and shapes    pass, 346 pins
            ``read_lef``        against the database's terminals, size
                                against the die, whole obstructions on M1
                                to M7 only, VDD and VSS pins on M8 and M9
omr.gds     KLayout             top cell and outline against the LEF size,  pass, 450 pin shapes
                                every LEF pin shape on its pin layer with
                                its name and label, M8 pins drawn on M8
omr_phys.v  OpenROAD with the   every master resolved, instance and         pass, 141,996 instances,
            kit's LEF           physical-only counts against the            no open supply pin
                                database, no open supply pin
omr.v       OpenSTA with the    link, every instance with a Liberty cell,   pass, 55,416 instances
            cell Liberty of     count equal to the database's less the
            each corner         physical-only cells
omr.spef    OpenSTA             every driver with loads annotated           pass, 1,052 unannotated
                                                                            drivers, none with loads
omr_*.lib   OpenSTA             model slacks of 18 ports (luma, guide,      pass, largest difference
                                label, mask, ready and APB) against the     2.83 ps SS, 2.69 ps FF
                                block's own paths on ``omr.v`` with
                                ``omr.spef`` at the same corner, setup and
                                hold of inputs and setup of outputs, rise
                                and fall, within 5.0 ps
omr_*.sdc   OpenSTA             read on ``omr.v`` without a warning, clock  pass, ``clk`` 1000 ps and
                                periods equal to ``constraints/``           ``pclk`` 10000 ps (func),
                                                                            ``clk`` 5000 ps (shift)
==========  ==================  ==========================================  ===========================

The unannotated drivers have no loads: 578 are the open outputs of the
spare cells (646 spares less their 68 tie cells, whose outputs have loads),
and the other 474 are outputs of the logic.

Both sides of the Liberty comparison use the same clocks, propagated, with
zero port delays, a 5 fF load and neither derates nor uncertainty. Output
hold is reported and not judged, for the reason of section 9.2.

Not checked: DRC and LVS of ``omr.gds``, which is a byte copy of the flow's
GDS that sign-off checks, the model arcs of ports outside the 18 compared,
loads other than 5 fF, the ``shift`` constraints beyond their reading and
clock period, the GDS note and the manifest, which no check reads, and the
layout of the SRAM macros, which the kit lacks.

``tests/views/run_bad_views.sh`` makes broken copies of a views folder and
shows that each check fails on them: a LEF without the ``mask_valid`` pin, a
physical netlist short of one decap cell, an SS model with the
``guide_valid`` setup arc 20 ps later, a netlist instance of a cell no
library has, a SPEF without the parasitics of one loaded net, a functional
SDC with a port delay on a port the block lacks, and a GDS with the
``mask_valid`` pin moved 1 um. On the views of run r06 every case failed with
its own message and the unmodified copy passed. The script was not run on
the views of runs r17, r22 or r26.

9.4 Sliced registers
--------------------

The kernel-tap, class-sum and match-error registers stand in bit-ordered
slots (Sechelt-OMR block specification, section 8.5). After a netlist ECO,
``make place-slices`` moves them back into their slots on a placed or routed
database, fixes them there, legalizes the other cells around them by
detailed placement and checks the placement, and then runs the slice check
on the result. On a routed database it removes the fill cells first, and the
result must be routed again from global routing and filled.

``tests/views/run_place_slices.sh`` moves five sliced registers of a copy of
run r06's placed database 3 um off their slots and puts a logic cell into
each vacated slot. ``make check-slices`` failed on that copy with 5 of 1,542
registers off their slots. ``make place-slices`` put all 1,542 back into
their stored slots, moved the five logic cells by at most 0.3 um, found no
placement violation, and the slice check then passed. The test was not run
on runs r17, r22 or r26, whose routed databases pass the slice check with
all 1,542 registers on their slots.

10. Spare cells
===============

10.1 Clusters
-------------

The block holds 34 clusters of 19 spare cells, 646 cells in all, for a
functional fix made in the metal layers alone. The rules that place and size
them are given in the Sechelt-OMR block specification, section 8.8. Each
cluster lies in the free sites nearest the centroid of the registers of one
23 um tile, and every register of the block has a cluster within 20 um. The
cells of one cluster are listed below. All are of the LVT flavour.

============  =====  ======  ==========================================
Cell          Count  Total   Inputs tied to
============  =====  ======  ==========================================
NAND2x1       2      68      TIEHI
NOR2x1        2      68      TIELO
AOI21x1       1      34      TIEHI
OAI21x1       1      34      TIELO
AOI22x1       1      34      TIEHI
OAI22x1       1      34      TIELO
XOR2x1        1      34      TIELO
XNOR2x1       1      34      TIEHI
INVx1         2      68      TIELO
INVx3         1      34      TIELO
BUFx2         1      34      TIELO
BUFx4         1      34      TIELO
DFFHQNx1      2      68      TIELO, data and clock
TIELOx1       1      34      (drives the cluster's low inputs)
TIEHIx1       1      34      (drives the cluster's high inputs)
============  =====  ======  ==========================================

A spare is named ``spare_xCyR_TYPE_N`` after the column C and row R of its
tile, and the tie nets ``spare_xCyR_tielo`` and ``spare_xCyR_tiehi``. Outputs
are open. The cells and tie nets are ``dont_touch`` and the cells are placed
FIRM, so no repair or legalization moves or removes them. The spare flops
take no clock and join no scan chain. ``make spare-report DB=database`` lists
the spares by type and by cluster, with each cluster's position, the
registers nearest to it and the farthest of them.

10.2 Connecting a spare
-----------------------

A metal-only change is made on the released routed database, as a script
that names each spare that it uses. For each gate taken:

1. Choose the spare of the type needed in the cluster nearest the logic it
   joins (``make spare-report``).
2. Clear ``dont_touch`` on that cell and on its tie net, since either
   refuses the edit (ODB-0370, ODB-0372). Disconnect its inputs from the tie
   net, connect its inputs and output to the nets of the change, and set
   ``dont_touch`` on the tie net again.
3. For a flop, connect the clock pin to the leaf clock net of a register
   beside it in the same domain, so the flop takes that register's arrival.
   The flop has no scan pins and stays out of the chains.

The nets whose pins changed then lose their wires and are routed again by
the detailed router from guides near their old path, and every other net
keeps its wires. The router reads a net with a non-default rule at the
default width, so the clock tree's rule nets are routed again whole and the
trunk is held to the LEF's spacing for the route, as in the release flow's
hold repair. The placement does not change, so only the wiring and its
vias differ from the release. An input of a spare that the change needs at
a constant goes to a tie cell of the cluster, and each cluster offers both
constants. The change then takes the block's whole sign-off like any
release.

10.3 Release 1.4
----------------

Release 1.4 is a new layout, so all 646 spares are free. Release 1.3 made
OCCLUSION_OFF in this way on release 1.2's layout with 46 spares
(``eco/occlusion_off/eco.tcl``, at commit ``7230955``); release 1.4 has the
field in its RTL. For integration, the following changed from release 1.3:

* The register map is that of release 1.3. A frame's configuration is
  chosen in the first cycle in which its first item is offered while its
  slot is free, whether or not the item is taken then, so a source that
  withdraws a first item and offers it again after a COMMIT gets the new
  set (Sechelt-OMR interface description, section 4.2).
* The APB registers and the command handshake take the APB reset at the
  first ``pclk`` edge after ``presetn`` falls, and a CONTROL write that
  would complete at that edge takes effect whole without ``apb_ready`` at
  the port (interface description, sections 5.4 and 6). After an APB
  reset that may have cut a COMMIT short, software writes the set and
  COMMIT again.
* The views are written from run r26's final database. The LEF keeps the
  outline, pin edges, layers and supply pins, but the pin positions within
  each edge's group differ (section 2.2), and the netlist, SPEF, Liberty
  models and chains are new.

11. Commands
============

11.1 Views
----------

The views are written and checked from the repository root as follows::

    make views [VIEWS_DB=database] [VIEWS_OUT=folder] [NUM_CORES=n]
    make check-views [VIEWS_OUT=folder] [CHECK_ONLY=lef,netlist,liberty,sdc,gds]
    tests/views/run_bad_views.sh folder [database] [output folder]

``VIEWS_DB`` defaults to the flow's ``6_final.odb``, and the GDS is taken
from ``6_final.gds`` next to it. ``VIEWS_OUT`` defaults to
``build/omr/views`` and must lie outside the database's folder, which is
never written. The logs of the view sessions go to ``work/`` and those of the
checks to ``check/`` in the views folder. On run r26 with ``NUM_CORES=4``,
beside other runs, ``make views`` took about 7 minutes, the checks
included.

11.2 Placement and tables
-------------------------

The slice placement, the slice check and the tables of section 2 are run as
follows::

    make place-slices DB=placed database OUT=database to write [NUM_CORES=n]
    make check-slices DB=database
    make integration-tables RUN=run name [VIEWS_DB=database]

``make integration-tables`` writes ``doc/integration_tables.rst``, which
these notes include.

12. Open items
==============

Run r26 is signed off with the verdict PASS (section 1). Hold and the static
IR drop are met (sections 1 and 7.2), every chain ends on a ``clk`` flop and
no spare flop is on a chain (section 8), and the clock report passes in both
modes, the APB domain's clock in the shift mode included (clock gates within
19.6 ps of the free flops at SS and 11.5 ps at FF). The items below remain
open on run r26 and bear on integration.

==============================  ==================================  ==============================
Item                            Figure, run r26                     Effect on integration
==============================  ==================================  ==============================
hold and setup margin           +5.0 ps hold (shift FF) and         none while the chip times the
                                +14.3 ps setup (func SS), against   block with its views or flat;
                                +11.5 and +28.4 ps in release 1.2   less room for a later ECO
shift-mode insertion delay      348.9 ps at SS over every flop on   none at the chip's functional
                                ``clk``, against 350 ps; the        timing; the test clock's
                                latest flops are the APB domain's   insertion at SS is 9 ps above
                                                                    the functional one
128x64 macro power              the three 128x64 macros are         the drop of section 7.2 is
                                analysed at their views' 13.9 mW,   that of the higher figure,
                                above the 1.2 mW each that the      which the grid meets
                                requirements assume
functional clock against        insertion 339.7 ps SS and 236.2     the chip balances against the
release 1.1                     ps FF, 2.6 and 4.1 ps longer than   figures of section 3.1, not
                                in release 1.1; skew 27.9 and       those of release 1.1
                                27.1 ps, 1.3 and 1.4 ps larger
model output hold               late clock-to-output arcs only,     hold from the outputs is
                                up to 97.0 ps optimistic (SS)       timed flat or with margin
model output setup under load   within 2.8 ps of the block's paths  larger chip loads need a
                                at 5 fF, against a tolerance of     flat check of the outputs
                                5.0 ps
spare cell reach                a cluster of 19 cells within 20 um  a change of more gates than a
                                of each register; a second one is   cluster holds may use a
                                not checked for                     further one, with longer wires
SRAM views                      typical-only timing, no layout      the chip's memory views
                                                                    replace the macros
==============================  ==================================  ==============================
