..
   ===========================================================================
   integration.rst -- chip integration notes for the omr block
   ===========================================================================

################################
Sechelt-OMR integration notes
################################

1. Design
=========

The block ``omr`` is integrated as one flat ASAP7 hard block with two clock
domains, seven SRAM macros and 8 scan chains. Its ports, registers and their
rules are given in the Sechelt-OMR interface description, and its structure
and budgets in the Sechelt-OMR block specification.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is derived in the Sechelt-OMR block specification, section 8.2.
The values below are set by the flow or measured in run r03, the first
placement on this outline. The clock insertion delay needs the clock tree,
which has not been built yet, so it is still planned.

========================  =============================  =================
Item                      Value                          Status
========================  =============================  =================
die                       163.08 x 163.08 um             set in the flow
core                      1.08 to 162.00 um in x and y   set in the flow
utilization               53.0%                          measured, run r03
placed cells              55,732                         measured, run r03
signal layers             M2 to M7                       set in the flow
power grid                M1 and M2 rails to M9 straps   built, run r03
supply pins               VDD and VSS straps on M9       built, run r03
clock insertion delay     at most 350 ps                 planned
========================  =============================  =================

2.2 Pins
--------

The ports are placed on the sides below, next to the logic that serves them.
Pins on the west and east sides are on M6, and pins on the south and north
sides on M5. The spans are measured in the placed database of run r03, in um
from the lower-left die corner. When the block is placed again, the pins can
move within the ranges of the Sechelt-OMR block specification, section 8.4,
and the LEF is then the reference.

=====  ==============================================  =====  ================
Side   Ports                                           Layer  Span (um)
=====  ==============================================  =====  ================
west   ``luma_prev_*``, ``luma_next_*``                M6     y 67.2 to 84.0
west   ``guide_*``                                     M6     y 85.1 to 152.2
north  ``label_*``                                     M5     x 61.7 to 68.0
east   ``mask_*``                                      M6     y 81.0 to 82.1
south  ``clk``                                         M5     x 24.78
south  ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,    M5     x 98.0 to 107.7
       ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
=====  ==============================================  =====  ================

The ``clk`` pin is 0.072 um wide and 0.288 um deep, at the mouth of the
previous-frame channel between the first two window banks.

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` and ``pclk`` are asynchronous to each other and need no phase
relation. The port budgets of section 6 count from the mean clock arrival at
the block's registers, which lies up to the insertion delay of the
Sechelt-OMR block specification, section 9, after the ``clk`` pin. The tree
has not been built yet, so that delay is the planned limit of 350 ps. The
chip's clock tree must balance the insertion delay against the registers that
talk to the block.

3.2 Resets
----------

Both reset inputs are active low and can be asserted at any time. Their
release is synchronized inside the block. Every reset must last at least 4
cycles of its domain's clock, with both clocks running, as given in the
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

The chip's supply connects to the block's VDD and VSS pins, which are the M9
straps of its grid (Sechelt-OMR block specification, section 8.7). The straps
built in run r03 are listed below. Each runs the full core height, from
y = 1.07 to 162.01 um.

===  =====  ======  ======  =======  ==========================
Net  Layer  Straps  Width   Pitch    Left edge of the first one
===  =====  ======  ======  =======  ==========================
VSS  M9     8       1.6 um  21.6 um  x = 3.28 um
VDD  M9     8       1.6 um  21.6 um  x = 6.48 um
===  =====  ======  ======  =======  ==========================

The block's share of the chip's static IR drop is 3% per rail. The block's IR
analysis has not been run yet. It assumes the bump plan of the Sechelt-OMR
block specification, section 10, so the chip's bump map must keep one bump of
each rail over the window banks, which occupy x = 1.1 to 96.0 um and
y = 1.1 to 85.1 um in the southwest of the block.

8. Test mode
============

``test_mode`` is held at 1 for the whole test and changes only while both
resets are asserted. ``scan_en`` is free in test mode and can toggle on every
pattern. All scan flops shift on ``clk`` at 200 MHz in 8 chains from
``scan_in`` to ``scan_out``, because a test clock mux clocks the APB domain
from ``clk``. In test mode the reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` act directly. The four reset synchronizer flops have an
asynchronous reset and no scan twin, so they are on no chain. The data
synchronizer flops (13 first stages and their second stages) are scan flops on
the chains, and no chain ends on a first
stage.

The chains are stitched by location after global placement, so their order
belongs to the netlist and changes whenever the block is placed again. The
chain lengths differ by at most one. Each scan flop takes its scan input from
the inverted output of the flop before it, so the shifted data inverts at
every flop, and test patterns must be generated from the netlist's chain
order. The RTL ties ``scan_out`` to 0, so the chains can be tested only on the
netlist.

9. Hand-off views
=================

The views handed to the chip are listed below. The final stage of the flow
(``make final``) writes the GDS, the routed netlist and the SPEF from the
routed block into the build folder; they are rebuilt from the repository and
not committed. The abstract and the timing models have no script yet.

======================  ====================================  ===============
View                    Content                               Status
======================  ====================================  ===============
GDS                     layout of the block                   built (run r06)
LEF                     pins, blockages and supply straps     not yet written
Liberty, SS             timing model at SS                    not yet written
Liberty, FF             timing model at FF                    not yet written
netlist                 routed netlist with scan chains       built (run r06)
SPEF                    parasitics of the routed block, the   built (run r06)
                        flow's extraction
SDC, ``func``           constraints of the functional mode    the sign-off
                                                              constraints,
                                                              ``constraints/``
SDC, ``shift``          constraints of the scan shift mode    the sign-off
                                                              constraints,
                                                              ``constraints/``
slice placement script  placement of the sliced registers,    exists
                        rerun whenever the block is placed
                        again
======================  ====================================  ===============

Each Liberty model is written in its own session, with only that corner's
libraries loaded. The hand-off SDC files are written once the tree is built,
because the port delays count from the mean clock arrival at the registers.
The sign-off constraints of both modes, from which they are taken, are kept
with the block's sources.

The kit's ``fakeram`` macros have typical-only views and no layout. Every
view that rests on them, the Liberty models and the block's timing and power
figures among them, is an estimate, and the GDS carries the macros without
layout, to be replaced by the chip's memory views.
