..
   ===========================================================================
   eco.rst -- metal-only changes to the omr block
   ===========================================================================

######################################
Sechelt-OMR metal-only changes
######################################

1. OCCLUSION_OFF (release 1.3)
==============================

Release 1.3 adds one configuration field, OCCLUSION_OFF, to the signed-off
layout of release 1.2 in the metal layers alone. The change runs at commit
``7230955``; release 1.4 holds the field in its RTL and has a layout of its
own. With it set in the
configuration of a pixel's frame, a mask whose decision is cover (2) or
uncover (3) leaves with the label background (1) and the weight of the
decision. Foreground and background masks are unchanged, and with the
field clear the block is release 1.2 bit for bit. The field is bit 8 of
MATCH_GAIN, and it follows every other field through COMMIT, the committed
set, the crossing into ``clk``, the frame slots and the per-parity copies
(interface description, sections 3 and 4.2).

The released RTL, testbench, cases and model stay as they are. The change
is kept in ``eco/occlusion_off``:

==================  ==========================================================
File                Content
==================  ==========================================================
``rtl.patch``       the RTL change, applied to a copy under ``build/eco``
``model.patch``     the model and its case generator
``tb.patch``        the testbench runs for the field
``make_cases.sh``   the case folders of those runs, in the copy
``eco.tcl``         the change on release 1.2's routed database
==================  ==========================================================

1.1 RTL change
--------------

The field travels beside the configuration set (``omr_config_t``) rather
than in it. Widening the set would shift the bit numbers of the second
frame slot (``slot_config`` is a packed array of two sets), so that the
released registers would no longer match their names in the equivalence
check. Beside the set, every released register keeps its name and bit, and
each new register is loaded by the clock gate of the set that it follows.
Two registers are new in the pipeline: the per-parity copy and a
four-stage delay that carries the field from stage 9, where MATCH_GAIN is
taken, to stage 13, where the label is loaded into the mask register. The
mask port stays driven from the ``u_decision`` mask register, and the
latency stays 15 cycles.

The new registers are listed below with the clock gate that each takes.
Every clock gate is an existing one, so no enable or clock gate is added.

======================================  ======  =========================  ====================================
Register (RTL)                          Domain  Clock                      Loaded from
======================================  ======  =========================  ====================================
``u_apb_regs.occlusion_off``            pclk    ``u_match_gain_gate``      ``write_data_q[8]``, 0 in APB reset
``u_apb_regs.committed_occlusion_off``  pclk    ``u_committed_gate``       ``occlusion_off``
``u_config_sync.config_occlusion_off``  clk     ``u_capture_gate``         ``committed_occlusion_off``
``pending_occlusion_off``               clk     ``u_pending_gate``         ``config_occlusion_off``
``g_slot[s].occlusion_off``             clk     ``g_slot[s].u_slot_gate``  ``pending_occlusion_off``
``g_copy[c].occlusion_off``             clk     ``g_copy[c].u_copy_gate``  ``g_slot[c].occlusion_off``
``stage_occlusion_off[10..13]``         clk     ``clk``                    copy selected by ``stage_select[9]``
======================================  ======  =========================  ====================================

Only the APB register has a reset, the synchronous one of MATCH_GAIN. The
others, like the bits beside them, are loaded before any mask uses them:
the committed set by the power-up clear, the slots at their assignment and
the copies at each emitting pass start.

Two existing register inputs change. The mask register's label bits take
``{0, 1}`` for a label of 2 or 3 when ``stage_occlusion_off[13]`` is set,
and ``apb_rdata[8]`` takes the field on a read of MATCH_GAIN.

1.2 Crossing and frame switch
-----------------------------

The field crosses into ``clk`` beside the committed set, in registers
loaded by the same clock gates. The committed set is held while a command
is in flight, and ``config_data`` and ``config_occlusion_off`` load only on
a new request from ``u_request_sync``, so the new bit is as safe as the 129
bits of the set. The pclk-to-clk paths of the new bit take the same
``set_max_delay`` and hold exception as the rest of the set, since those
exceptions are written between the clocks. The new bit follows the slot
and copy registers of its frame, so a COMMIT in mid-traffic, or one that
arrives in the same cycle as a frame's first item, reaches the same frame
for the field as for every other field (interface description,
section 4.2). A core reset alone keeps the committed set, and the RELOAD
after it carries the field again. An APB reset alone clears the register
and keeps the committed set and the core's configurations.

1.3 Gates on the spares
-----------------------

The RTL registers become spare flops and the logic becomes spare gates,
46 cells in all. Every spare flop is a DFFHQNx1, so each new flop stores
the value of its RTL twin and the next stage takes the inverse of its QN
output through a spare inverter. The mask and read logic are given below
as they are wired.

==========================  ==========================================================
Function                    Spare gates
==========================  ==========================================================
register D input            NOR2 of ``apb_reset`` and the QN of ``write_data_q[8]``
chain of stages             one inverter between each flop and the next
copy select at stage 9      AOI22 of both copies' QN with ``stage_select[9]`` and its
                            inverse
mask bit 7                  NOR2 of the inverted old D input and the field
mask bit 6                  AOI21 of the old D inputs of bits 7 and 6 and the field,
                            then an inverter
MATCH_GAIN read, bit 8      a NAND2 and NOR2 tree over the QN outputs of
                            ``address_q``, ``write_q``, ``select_q``, ``enable_q``,
                            ``responded`` and ``apb_ready_register`` and the field,
                            then OAI21 with ``apb_reset`` and the inverted old D input
==========================  ==========================================================

The read strobe is rebuilt from the port registers rather than taken from
the read multiplexer, because synthesis spreads the MATCH_GAIN decode over
gates that no RTL name marks.

1.4 How the script finds its cells
----------------------------------

``eco.tcl`` works on any rebuild of release 1.2 and uses no instance name or
coordinate of a build. It finds:

* registers by their RTL names, which synthesis keeps, matched only among
  sequential cells and required to match exactly one;
* the leaf clock nets below each RTL clock gate, by walking from the gate's
  output through the tree's buffers to the register clock pins, and takes
  the leaf of the peer register nearest to the chosen spare flop;
* the free spares as the ``dont_touch`` cells whose inputs all hang on tie
  cells and whose outputs drive nothing, and the tie nets as the outputs of
  ``dont_touch`` tie cells.

Flops are placed first, each on the free DFFHQNx1 nearest the centre of its
peers. Gates follow, each at the centre of its already placed neighbours,
on the nearest free spare of its function. A NAND2 may also be an AOI21
with its B input grounded or an AOI22 with both B inputs grounded, a NOR2
an OAI21 or OAI22 with the B inputs tied high, and an inverter an INVx3 or
an XNOR2 with a grounded input. Each later choice in that order counts 8 um
more distance than the one before it. The script lifts ``dont_touch`` on each spare that
it takes, moves its inputs from the ties to their nets, and names the new
flops' output nets after their RTL registers with ``_n``.

Every net whose pins change loses its wires and is routed again by the
detailed router from guides that keep it near its old path. The router
reads a net with a non-default rule at the default width, so, as in the
release flow's hold repair, the clock tree's nets with a rule are routed
again whole and the clock trunk keeps its wires at the LEF's spacing for
the route. Every other net keeps its wires, except where the router must
move a neighbour to clear a violation. No cell is added, moved, resized or
removed, fill included, and no hold buffer is added.

1.5 Sign-off
------------

The change has its own sign-off configuration, ``signoff/omr_eco.toml``. It
includes the locked limits, points its design at the patched copy, gives
the equivalence check the flow's synthesis of the patched RTL, lists the
committed-set spare with the crossing's held data, and holds the layout to
release 1.2's final database with ``[frozen]``: base layers, pins, pin order
and outline, with goals of no cell added, removed, moved or resized.

2. Supply grid shapes (release 1.5)
===================================

Release 1.5 is release 1.4's final database (run r26) with the supply grid
brought to the kit's rules where the GDS broke them, in the metal layers
alone. No cell, signal wire, pin or fill changes, and the RTL, testbench,
constraints and flow of release 1.4 stay as they are. The change is kept in
``eco/grid_repair``, and ``make grid-eco`` builds it as the variant
``grid_repair``:

==================  ==========================================================
File                Content
==================  ==========================================================
``pad_plan.py``     lists, from the released GDS, the M3 pads to lengthen and
                    the side on which each has room
``eco.tcl``         the change on release 1.4's final database
``m1_trials.py``    the two trial fills of section 2.3, run by hand; not part
                    of the build
==================  ==========================================================

The flow then writes the final database, netlist, SPEF and GDS from the
changed database as for any run (``do-6_report``, ``do-gds``), and the
slice check runs on the result.

2.1 The M7 piece
----------------

The two guide line delays stand one above the other on the west edge, and
the 1.0 um halos of their macro grids leave a channel 0.16 um tall between
them (y 121.864 to 122.024 um). The core grid's M7 strap at x 3.480 um is
cut by both halos, and the grid generator leaves of it a VDD piece 0.544 um
wide and 16 nm tall, (3.480, 121.936) to (4.024, 121.952) um, with a V7
array of seven cuts, each 32 nm tall, onto the M8 VDD strap above. The
piece is under the 44 nm that the kit's deck allows along M7 (M7.W.5), and
the cuts stand out of it (V7.AUX.1). It joins nothing but the M8 strap, so
it carries no current.

``eco.tcl`` finds every supply piece on M4 to M7 that is shorter than
44 nm along its routing direction, with the vias that land on it, and
removes them; it stops without writing if such a piece has vias to both
the layer below and the layer above. On release 1.4 it removes this one
piece and its V7 array. A new layout from the release 1.4 flow would have
the piece again, since ``flow/scripts/pdn.tcl`` is unchanged.

2.2 The M3 pads of the via stacks
---------------------------------

Each via stack from an M2 rail to an M5 strap has an M3 pad 90 nm wide
and 34 nm tall, the union of its V2 and V3 arrays' enclosures; there are
12,704. The pad's ends, 34 nm long, are short edges in the ASAP7 design
rule manual (table 3.12.1), which wants 25 nm from such an edge to the side
of another M3 shape (M3.S.2). The technology LEF's line-end rule on M3
starts below 25 nm, so the router held the pads' ends only to the 18 nm of
side-to-side spacing, and in run r26 a signal wire runs 21 nm from an end
of 2,295 pads. The kit's deck, as the flow gives it, judges M1 to M3 gaps
by edge length only in polygons whose edges are all of one length class,
so it does not see them.

``pad_plan.py`` lists the pads with another M3 shape within 25 nm of an
end, and for each the side on which it has at least 35 nm to the nearest
other M3 shape within 13 nm of its width. ``eco.tcl`` adds over each listed
pad a rectangle of its width and 37 nm tall, 3 nm beyond its top or
bottom, so that its ends are long edges, held to the 18 nm of M3.S.1. On
release 1.4, 2,294 pads grow at the top and one at the bottom. The room of
35 nm keeps 32 nm after the change, above the 31 nm that the LEF's
line-end keep-out of M3 asks ahead of a wire's end: a first form of the
change, which made all 12,704 pads 38 nm tall, 2 nm at each end, broke that
keep-out in 59 places in sign-off's routing check (run r27, first try).

2.3 M1, not changed
-------------------

The same rules on M1 fail in 15,522 places (table 3.12.1: M1.S.2 at 8,854
places, 18 to 24 nm against 25; M1.S.4 at 4,367, 19 to 29 nm against 31;
M1.S.5 at 2,301, 18 to 30 nm against 31). Each is where the router's VIA12
enclosure, 18 by 22 nm, stands out of the standard cell's pin that it
lands on, which 71,352 of the 174,149 enclosures do; the cells' and the
grid's M1 alone have none. The cut's place follows the router's pin
access, so no metal-only change on the routed database moves it.
``m1_trials.py`` tried two fills on the whole die: each protruding
enclosure made 38 nm tall gave 144,342 failures, and each protrusion
widened along its pin 23,049, against 15,522. These stay open
(``signoff/pending``); a layout whose router holds M1 line ends to the
manual's rules is the way to close them.

2.4 Checks
----------

``scripts/check_metal_gaps.py`` reads the whole die of a GDS and holds it to
the manual's short-edge gap rules on M1 to M3 and on M8 and M9, line-end
gaps and extents on M4 to M7, and cuts inside their metals on V4 to V8
(its header gives each rule). It stands in for what sign-off's drc check
does not read: that check runs the kit's deck on a draw of 58 of the die's
289 windows, and the deck leaves the short-edge gaps out. On release 1.4's
GDS it fails the M7 piece, the 14 parts of V7 cuts outside it, the 2,295
pads and the M1 places; on release 1.5's, the M1 places alone.
``tests/grid/test_metal_gaps.py`` runs it on small GDS cases, one for each
rule, each of which must fail with its rule named, and a clean case, which
must pass. ``signoff run signoff/omr.toml --only drc --seed 19``, the draw
whose windows cover the M7 piece, fails release 1.4 on M7.W.5 and V7.AUX.1
and passes release 1.5.

2.5 Sign-off
------------

The change has its own sign-off configuration,
``signoff/omr_grid_repair.toml``: the locked limits, the design and
testbench copy of ``signoff/omr.toml``, release 1.4's synthesized netlist
for the equivalence check, and ``[frozen]`` against release 1.4's final
database: ports, netlist, clock tree, placement, base layers, pins, pin
order and outline, and the wires and vias of every layer but M3, M7, V7
and M8. Its goals are no cell added, removed, moved or resized, and no net
rerouted but VDD and VSS. ``scripts/run_signoff.sh`` (``make signoff``)
signs off release 1.4 first, then builds and signs off this change, runs
the drc check on the draw of ``--seed 19``, and the metal gap check, which
ends open while each rule that it fails has a row in ``signoff/pending``
(``scripts/gaps_open.py``).
