# =============================================================================
# macros.tcl -- place the seven SRAM macros of the omr floorplan
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Pin edge to pin edge of a window pair, for that frame's write packing,
# read registers and alignment shifter
set channel 14.0

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "macros: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
              [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro puts the pins on their tracks, which can move a macro by a
# fraction of a track: step it back inside the core where that happens.
proc put_macro { inst x y orientation } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if { [$box xMax] > [$core xMax] } {
      set x [expr {$x - 0.048}]
    } elseif { [$box yMax] > [$core yMax] } {
      set y [expr {$y - 0.048}]
    } elseif { [$box xMin] < [$core xMin] } {
      set x [expr {$x + 0.048}]
    } elseif { [$box yMin] < [$core yMin] } {
      set y [expr {$y + 0.048}]
    } else {
      break
    }
  }
  puts [format "macros: %-28s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# The module trials have no macros
if { [llength [find_macros]] == 0 } {
  puts "macros: none in this design"
  return
}

# =============================================================================
# Window banks, southwest, two facing pairs back to back
# =============================================================================

set prev_even [find_macro u_win_prev_even*]
set prev_odd  [find_macro u_win_prev_odd*]
set next_even [find_macro u_win_next_even*]
set next_odd  [find_macro u_win_next_odd*]
lassign [macro_size $prev_even] bank_width bank_height

# Each pair: an MY bank with pins facing east, then the channel, then an R0
# bank with pins facing west.
set x $core_left
put_macro $prev_even $x $core_bottom MY
set x [expr {$x + $bank_width + $channel}]
put_macro $prev_odd  $x $core_bottom R0
set x [expr {$x + $bank_width}]
put_macro $next_even $x $core_bottom MY
set x [expr {$x + $bank_width + $channel}]
put_macro $next_odd  $x $core_bottom R0
set banks_top [expr {$core_bottom + $bank_height}]

# =============================================================================
# Guide line delays, west edge above the window banks, pins facing east
# =============================================================================

# Stacked edge to edge, the pin wires at a line delay's lower corner came
# within M4 spacing of the macro below it (one router violation in run r05),
# so each line delay stands a gap above the macro under it.
set stack_gap 2.16
set line0 [find_macro u_guide_line0*]
set line1 [find_macro u_guide_line1*]
lassign [macro_size $line0] line_width line_height
set line0_bottom [expr {$banks_top + $stack_gap}]
put_macro $line0 $core_left $line0_bottom MY
put_macro $line1 $core_left [expr {$line0_bottom + $line_height + $stack_gap}] MY

# =============================================================================
# Record SRAM, north edge, pins facing east toward the taps
# =============================================================================

set records [find_macro u_records*]
lassign [macro_size $records] records_width records_height
set records_left [expr {$core_left + 0.25 * ($core_right - $core_left)}]
put_macro $records $records_left [expr {$core_top - $records_height}] MY
