# =============================================================================
# eco_hold.tcl -- hold repair on the routed database
# =============================================================================

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 951 "eco_hold: $name is not set"
  }
  return $::env($name)
}

set step [need_env OMR_ECO_STEP]
set in   [need_env OMR_ECO_IN]
set spef [need_env OMR_ECO_SPEF]
if { $step ni {extract repair report} } {
  utl::error FLW 952 "eco_hold: unknown step $step"
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $in
set block [ord::get_db_block]

# =============================================================================
# Extraction
# =============================================================================

# extract_parasitics rewrites every wire that it reads and drops the router's
# patch shapes (minimum area, via enclosure). It therefore runs in a session
# of its own, which writes the SPEF and no database or DEF.
if { $step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco_hold: extracted $in to $spef"
  exit 0
}

# =============================================================================
# Timing setup
# =============================================================================

set mode [need_env OMR_ECO_MODE]

# The mode SDCs count port delays from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc [need_env OMR_ECO_SDC]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

if { ![file exists $spef] } {
  utl::error FLW 953 "eco_hold: $spef not found, run the extract step first"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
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

if { $step eq "report" } {
  hold_figures after
  exit 0
}

# =============================================================================
# Repair
# =============================================================================

set out    [need_env OMR_ECO_OUT]
set margin [need_env OMR_ECO_MARGIN]
set route  [expr {[info exists ::env(OMR_ECO_ROUTE)] ? $::env(OMR_ECO_ROUTE) : 1}]

hold_figures before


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

# In the routed round, a net whose load pins come within 5% of the slew
# limit with the extracted wires gets a buffer halfway along the wire from
# its driver to the farthest of those pins, which takes that pin alone. Run
# r19c left one scan hop of 105 um (u_decision to u_match_bg, an SDFHx1
# driving an SI pin) at 0.333 ns at SS in sign-off against the limit of
# 0.32 ns, which the repairs over estimated wires had passed. The flow's
# extraction read the same 333.4 ps.
set slew_buffers 0
if { $route } {
  set limit $::env(OMR_ECO_SLEW_LIMIT_PS)
  set_max_transition [expr {0.95 * $limit}] [current_design]
  tee -quiet -variable slew_report { report_check_types -max_slew -violators }
  set_max_transition $limit [current_design]

  # Farthest slow load of each net
  set farthest {}
  foreach line [split $slew_report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if { $pin eq "NULL" || $pin eq "" } {
      utl::error FLW 956 "eco_hold: no pin $name, which is near its slew limit"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set box [[$net getFirstOutput] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [$iterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { ![dict exists $farthest [$net getName]] || [lindex [dict get $farthest [$net getName]] 0] < $distance } {
      dict set farthest [$net getName] [list $distance $pin $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }

  dict for {net_name entry} $farthest {
    lassign $entry distance pin name x y
    set buffer omr_slew_$slew_buffers
    insert_buffer -load_pins [list $pin] -buffer_cell $::env(OMR_ECO_SLEW_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco_hold: %s, %s on %s halfway to %s, %.1f um from its driver" \
      $mode $buffer $net_name $name [ord::dbu_to_microns $distance]]
    incr slew_buffers
  }
  puts "eco_hold: $mode, $slew_buffers slew buffers"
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
# Incremental route, fill, supplies
# =============================================================================

# Every other net keeps its wires and patches. The router takes a net that
# has wires as fixed in its first passes and routes only the nets without
# any, then repairs whatever violations are left.

# The router reads the wires of a net with a non-default rule at the default
# width and without their tapers, and its repairs of such a net leave
# violations that it cannot clear (spacing to VDD and Rect Only on the clock
# trunk, seen on the routed r06 database). The upper levels of the tree are
# therefore routed again whole.
#
# The trunk keeps its wires. The repair never touches it, and routed again
# among the kept wires of run r19 it jogged on M5 within its own double
# width, which left six Rect Only markers that 50 iterations did not clear.
# Kept with its rule (run r19b), its landings on M2 at a trunk buffer's pins
# broke the rule's double spacing to the VDD rail, two markers that the
# router does not repair on a kept wire. The trunk nets therefore lose
# their rule for this route, so that the router holds them to the LEF's
# spacing as sign-off's routing check does, and get it back afterwards.
set rule_nets 0
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { [$net isSpecial] || $rule eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  if { [$rule getName] eq "omr_clock_trunk" } {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
    set trunk_rule $rule
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rule_nets
}
puts "eco_hold: $mode, $rule_nets nets with a non-default rule unrouted, [llength $trunk_nets] trunk nets kept"

# The router cuts wires at the edges of its tiles, which lie on the gcell
# grid. A cut that lands on a pin of its own net away from the access point
# stops a later tile that holds the cut but not the access point (DRT-1231,
# seen on the routed r06 database at iteration 2). Such nets are therefore
# routed again as well. Only the preferred access point of each pin can be
# read here, so a cut at another access point counts too.
set lines_x [lsort -integer [[$block getGCellGrid] getGridX]]
set lines_y [lsort -integer [[$block getGCellGrid] getGridY]]
set decoder [odb::dbWireDecoder]

proc cut_ends { wire } {
  global decoder lines_x lines_y
  set ends {}
  set layer ""
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT } {
      set layer [[$decoder getLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { [lsearch -sorted -integer $lines_x $x] >= 0
           || [lsearch -sorted -integer $lines_y $y] >= 0 } {
        lappend ends [list $layer $x $y]
      }
    }
  }
  return $ends
}

# Pin shapes of an instance pin in block coordinates
proc pin_shapes { iterm } {
  set inst [$iterm getInst]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if { $orient in {MY R180} } {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if { $orient in {MX R180} } {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if { $orient ni {R0 MX MY R180} } {
        set box [$iterm getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set origin_x 0
        set origin_y 0
      }
      lappend shapes [list [$layer getName] [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] \
        [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
    }
  }
  return $shapes
}

set cut_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || $net in $trunk_nets } {
    continue
  }
  set ends [cut_ends [$net getWire]]
  if { [llength $ends] == 0 } {
    continue
  }
  set shapes {}
  set access {}
  foreach iterm [$net getITerms] {
    lappend shapes {*}[pin_shapes $iterm]
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend access [list [[$point getLayer] getName] [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach end $ends {
    lassign $end layer x y
    if { $end in $access } {
      continue
    }
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if { $shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        dict set cut_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $cut_nets {
  odb::dbWire_destroy [$net getWire]
  puts "eco_hold: $mode, wire of $name removed, cut on a pin"
}
puts "eco_hold: $mode, [dict size $cut_nets] untouched nets unrouted, cut on a pin away from its access point"

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco_hold: $mode, $unrouted nets to route, every other signal net keeps its wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args

set violations [detailed_route_num_drvs]
puts "eco_hold: $mode, $violations routing violations"
if { $violations > 0 } {
  utl::error FLW 954 "eco_hold: the incremental route left $violations violations (see 6_eco_drc.rpt)"
}
if { ![design_is_routed] } {
  utl::error FLW 955 "eco_hold: the design has unrouted nets"
}
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out
puts "eco_hold: $mode written to $out"
