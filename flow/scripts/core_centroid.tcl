# =============================================================================
# core_centroid.tcl -- centroid of the core flops on clk
# =============================================================================

# The APB domain hangs below the test clock mux and the SRAMs join the tree
# later, so both are left out. Returns x and y in database units and the
# flop count.
proc omr_core_centroid { } {
  set apb_registers {}
  foreach cell [all_registers -clock pclk -cells] {
    dict set apb_registers [get_full_name $cell] 1
  }

  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] || [dict exists $apb_registers [get_full_name $cell]] } {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 930 "core_centroid: no flops on clk"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}
