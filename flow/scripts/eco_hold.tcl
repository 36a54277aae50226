# =============================================================================
# eco_hold.tcl -- hold repair on the routed database, one mode a round
# =============================================================================
#
# Run through the flow's 'run' target, so that the platform's variables and
# both corners' Liberty are at hand. One round reads the routed database,
# times it in one sign-off mode (its own SDC) with parasitics extracted from
# the routed wires, repairs hold with new buffers only and legalizes them
# with every other cell locked. Each net that a new buffer touches loses its
# wires and gets route guides that reach the new pins. The last round then
# routes the block again within the guides, places the fillers again and
# connects the supplies.
#
# The stored guides of the untouched nets are kept, so that the block is
# routed again along the paths that the first routing took.
#
# Environment:
#   OMR_ECO_IN      routed database to read
#   OMR_ECO_OUT     database to write
#   OMR_ECO_SDC     the mode's SDC (constraints/omr_func.sdc or omr_shift.sdc)
#   OMR_ECO_MODE    mode name, for the log lines
#   OMR_ECO_MARGIN  hold margin in ps
#   OMR_ECO_ROUTE   0 to write the database with the touched nets unrouted,
#                   for a further round; 1 (default) to route the block
#
# The flow's last step before this one held hold with estimated parasitics
# only; detailed routing and extraction moved hold by up to 22 ps in run r05,
# and the flow's merged SDC does not time shift mode as sign-off does.

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 951 "eco_hold: $name is not set"
  }
  return $::env($name)
}

set in     [need_env OMR_ECO_IN]
set out    [need_env OMR_ECO_OUT]
set sdc    [need_env OMR_ECO_SDC]
set mode   [need_env OMR_ECO_MODE]
set margin [need_env OMR_ECO_MARGIN]
set route  [expr {[info exists ::env(OMR_ECO_ROUTE)] ? $::env(OMR_ECO_ROUTE) : 1}]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $in
set block [ord::get_db_block]

# The mode SDCs count port delays from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# =============================================================================
# Procedures
# =============================================================================

define_process_corner -ext_model_index 0 X

proc extract { tag } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc hold_figures { tag } {
  foreach name [sta::scenes] {
    set worst [sta::worst_slack -min -corner $name]
    set total [sta::total_negative_slack -min -corner $name]
    set setup [sta::worst_slack -max -corner $name]
    puts [format "eco_hold: %-6s %-5s %-6s hold worst %+8.1f ps, total %+10.1f ps, setup worst %+8.1f ps" \
      $::mode $tag $name $worst $total $setup]
  }
}

# =============================================================================
# Timing before
# =============================================================================

extract before
hold_figures before

# =============================================================================
# Repair
# =============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers

# Only the new buffers may move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

if { [sta::worst_slack -min] < $margin } {
  repair_timing -hold -hold_margin $margin -setup_margin 0 -skip_pin_swap \
    -skip_gate_cloning -verbose
} else {
  puts "eco_hold: $mode needs no repair at a margin of $margin ps"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Guides of the touched nets
# =============================================================================

set dbu [$block getDbUnitsPerMicron]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set tech [ord::get_db_tech]
set guide_layers {}
foreach name {M1 M2 M3} {
  lappend guide_layers [$tech findLayer $name]
}

# A box snapped out to the gcell grid and grown by one gcell
proc guide_box { x0 y0 x1 y1 } {
  global gcell
  set x0 [expr {(int(floor(double($x0) / $gcell)) - 1) * $gcell}]
  set y0 [expr {(int(floor(double($y0) / $gcell)) - 1) * $gcell}]
  set x1 [expr {(int(ceil(double($x1) / $gcell)) + 1) * $gcell}]
  set y1 [expr {(int(ceil(double($y1) / $gcell)) + 1) * $gcell}]
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

proc add_guide { net rect {layers ""} } {
  global guide_layers
  if { $layers eq "" } {
    set layers $guide_layers
  }
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

# Every routing layer from M1 up to a layer, for a stack at a junction
proc layers_up_to { top } {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1
         && [$layer getRoutingLevel] <= [$top getRoutingLevel] } {
      lappend layers $layer
    }
  }
  return $layers
}

# Centre of a pin of an instance
proc pin_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added {}
set touched {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict lappend touched [$net getName] $iterm
    }
  }
}

set new_nets 0
dict for {name iterms} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set guides [$net getGuides]
  if { [llength $guides] == 0 } {
    # A net of new buffers: one box over all its pins
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    add_guide $net [guide_box [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    incr new_nets
    continue
  }
  # A net that was routed: from each new pin to the nearest point of its
  # stored guides
  foreach iterm $iterms {
    lassign [pin_xy $iterm] px py
    set best ""
    set best_distance 1e18
    foreach guide $guides {
      set box [$guide getBox]
      set qx [expr {min(max($px, [$box xMin]), [$box xMax])}]
      set qy [expr {min(max($py, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($qx - $px) + abs($qy - $py)}]
      if { $distance < $best_distance } {
        set best [list $qx $qy [$guide getLayer]]
        set best_distance $distance
      }
    }
    lassign $best qx qy layer
    add_guide $net [guide_box [expr {min($px, $qx)}] [expr {min($py, $qy)}] \
      [expr {max($px, $qx)}] [expr {max($py, $qy)}]]
    add_guide $net [guide_box $qx $qy $qx $qy] [layers_up_to $layer]
  }
}
puts "eco_hold: $mode, [llength $added] buffers added, [dict size $touched] nets unrouted and guided again ($new_nets new)"

if { !$route } {
  write_db $out
  puts "eco_hold: $mode written to $out, touched nets unrouted"
  exit 0
}

# =============================================================================
# Route again within the guides, fill, connect supplies
# =============================================================================

# In run r07 the block routed here met hold at sign-off, but the router's
# patch shapes (minimum area, via enclosure) were not kept: sign-off's
# routing and drc checks failed. The Makefile runs this stage only with
# HOLD_ECO=1 until that is solved.
#
# The detailed router's first pass rips up and routes every net again, and
# with the old wires in place it met them as obstacles (run r05, a trial of
# this script: 543,866 violations 30% into that pass). So every signal wire
# goes, and the router routes the whole block within the stored guides.
set nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr nets
}
puts "eco_hold: $mode, every signal wire removed, $nets nets to route within their guides"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract after
hold_figures after

write_db $out
puts "eco_hold: $mode written to $out"
