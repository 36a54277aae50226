# =============================================================================
# place.mk -- placement settings of the omr block
# =============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS   ?= 0

# Chains are stitched by location once the cells have a first position
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OMR_FLOW)/scripts/scan_stitch.tcl

# =============================================================================
# Spare cells
# =============================================================================

# Clusters go into free sites once the cells are legal, so no logic cell
# moves for them. The mix and the pitch are derived in the specification.
export POST_DETAIL_PLACE_TCL = $(OMR_FLOW)/scripts/spares.tcl
export OMR_SPARE_PITCH       = 24
export OMR_SPARE_MERGE_UM    = 16
export OMR_SPARE_FLAVOUR     = L
export OMR_SPARE_MIX         = NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 \
                               XOR2x1 1 XNOR2x1 1 INVx1 2 INVx3 1 BUFx2 1 BUFx4 1 DFFHQNx1 2
