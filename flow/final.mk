# =============================================================================
# final.mk -- fill, final report and GDS settings of the omr block
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(OMR_FLOW)/scripts/final_layer_rc.tcl

# =============================================================================
# Hold repair on the routed database (flow/scripts/eco_hold.tcl)
# =============================================================================

# Margin over each sign-off mode's hold checks, in ps. On the routed database
# of run r05, sign-off read the worst functional hold at FF as -6.2 ps where
# this script's extraction read -0.2 ps, and flat timing at the top reads
# hold a few ps worse again.
export OMR_ECO_MARGIN = 12
