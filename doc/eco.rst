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
