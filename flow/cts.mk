# =============================================================================
# cts.mk -- clock tree settings of the omr block
# =============================================================================

export PRE_CTS_TCL            = $(OMR_FLOW)/scripts/clock_trunk.tcl
export POST_CTS_TCL           = $(OMR_FLOW)/scripts/post_cts.tcl

# SDC_FILE is unset in the tree stage, so the hook reads the path from here.
export OMR_CTS_SDC            = $(SDC_FILE)

# =============================================================================
# Trunk
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, M5 has 19.
export OMR_CLOCK_WIRE_LAYER   = M5

# SLVT trunk and tree buffers: with LVT ones the tree came to 375 ps of
# insertion delay at SS.
export OMR_TRUNK_BUFFER       = BUFx24_ASAP7_75t_SL
export OMR_TRUNK_SPACING      = 80

# =============================================================================
# Tree below the tap point
# =============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 40

# =============================================================================
# Balance after the tree
# =============================================================================

# The SRAM lead is made of buffer stages and shrinks with them at FF, so it
# is aimed above 50 ps to keep 25 ps there.
export OMR_SRAM_LEAD_PS       = 60
export OMR_GATE_TOLERANCE_PS  = 12
export OMR_BALANCE_BUFFER     = BUFx2_ASAP7_75t_SL
export OMR_BALANCE_BUFFER_PS  = 22
export OMR_TAP_BUFFER         = BUFx12_ASAP7_75t_SL

# A tap's wire from head to foot gets a repeater at this spacing. Run r12's
# test clock mux leg ran 125 um unbuffered and its estimate was 16 ps slower
# at SS than the routed wire.
export OMR_TAP_REPEAT_UM      = 40

# =============================================================================
# Repair
# =============================================================================

# Port budgets follow the tree, so the hook repairs once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
