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

# The routed round buffers the farthest load within 5% of the kit's slew
# limit on each net, with the extracted wires, halfway from its driver.
export OMR_ECO_SLEW_LIMIT_PS = 320
export OMR_ECO_SLEW_BUFFER   = BUFx4_ASAP7_75t_L
