# =============================================================================
# spares.tcl -- spare cell clusters beside the registers
# =============================================================================

# ORFS sources this hook inside a procedure, so what the procedures below
# share lives in the spares namespace.
namespace eval spares {
  variable blocked [dict create]
  variable rows    [dict create]
  variable heights {}
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc spares::um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Masters
# =============================================================================

set mix {}
foreach {name count} $::env(OMR_SPARE_MIX) {
  set master [$db findMaster ${name}_ASAP7_75t_$::env(OMR_SPARE_FLAVOUR)]
  if { $master == "NULL" } {
    utl::error FLW 951 "spares: no master ${name}_ASAP7_75t_$::env(OMR_SPARE_FLAVOUR)"
  }
  lappend mix $name $master $count
}
set tie_low  [$db findMaster TIELOx1_ASAP7_75t_$::env(OMR_SPARE_FLAVOUR)]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$::env(OMR_SPARE_FLAVOUR)]
if { $tie_low == "NULL" || $tie_high == "NULL" } {
  utl::error FLW 952 "spares: no tie cells in flavour $::env(OMR_SPARE_FLAVOUR)"
}

# NAND-type gates hang on the high tie and the rest on the low one, so
# both tie cells carry loads and every cluster offers both constants.
set high_tied {NAND2x1 AOI21x1 AOI22x1 XNOR2x1}

# =============================================================================
# Keep-outs
# =============================================================================

set keepouts {}

# Macros with their halo and one row of hold buffers
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set clearance [spares::um 2.0]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# Slice columns, one box for each slot x, 1 um wider on every side
set columns [dict create]
foreach inst [$block getInsts] {
  set slot_x [odb::dbIntProperty_find $inst omr_slot_x]
  if { $slot_x == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set x [$slot_x getValue]
  if { [dict exists $columns $x] } {
    lassign [dict get $columns $x] left bottom right top
    dict set columns $x [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                              [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set columns $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [spares::um 1.0]
dict for {x box} $columns {
  lassign $box left bottom right top
  lappend keepouts [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
                         [expr {$right + $margin}] [expr {$top + $margin}]]
}

# Port buffers along the core edge
set edge [spares::um 3.0]
lappend keepouts [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]]
lappend keepouts [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]]
lappend keepouts [list [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax]]
lappend keepouts [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]

# The clock trunk runs from the pin up its channel and then across to the
# centroid of the core flops (clock_trunk.tcl). Its buffers and the tree
# root need free sites along that path.
source $::env(OMR_FLOW)/scripts/core_centroid.tcl
lassign [omr_core_centroid] tap_x tap_y
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set half [spares::um 3.0]
lappend keepouts [list [expr {$pin_x - $half}] [$core yMin] [expr {$pin_x + $half}] [expr {$tap_y + $half}]]
lappend keepouts [list [expr {min($pin_x, $tap_x) - $half}] [expr {$tap_y - $half}] \
                       [expr {max($pin_x, $tap_x) + $half}] [expr {$tap_y + $half}]]
puts [format "spares: clock trunk corridor from x %.1f up to y %.1f and across to x %.1f" \
  [expr {$pin_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [expr {$tap_x / double($dbu)}]]

# =============================================================================
# Free sites
# =============================================================================

# Row segments by height, and the spans taken in each by cells and
# keep-outs. Rows are whole multiples of the row height above the core.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spares::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set spares::heights [lsort -integer [dict keys $spares::rows]]

proc spares::take { bottom top left right } {
  variable blocked
  variable rows
  set core [[ord::get_db_block] getCoreArea]
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set y [expr {[$core yMin] + max(0, ($bottom - [$core yMin]) / $height) * $height}]
  for {} {$y < $top} {incr y $height} {
    if { $y + $height > $bottom && [dict exists $rows $y] } {
      dict lappend blocked $y [list $left $right]
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  spares::take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach keepout $keepouts {
  lassign $keepout left bottom right top
  spares::take $bottom $top $left $right
}

# Nearest free spot for a cell of the given width, by distance from the
# target to the cell's centre. Rows are tried outward from the target.
proc spares::spot { target_x target_y width height } {
  variable rows
  variable blocked
  variable heights
  set best {}
  set best_distance Inf
  set order [lsort -real -index 1 [lmap y $heights {list $y [expr {abs($y + $height / 2.0 - $target_y)}]}]]
  foreach entry $order {
    lassign $entry y rise
    if { $rise >= $best_distance } {
      break
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
    foreach segment [dict get $rows $y] {
      lassign $segment segment_left segment_right orient site
      set free_left $segment_left
      foreach span [concat $spans [list [list $segment_right $segment_right]]] {
        lassign $span span_left span_right
        set gap_right [expr {min($span_left, $segment_right)}]
        set left [expr {$segment_left + (($free_left - $segment_left + $site - 1) / $site) * $site}]
        set right [expr {$segment_left + (($gap_right - $segment_left) / $site) * $site}]
        if { $right - $left >= $width } {
          set x [expr {round(($target_x - $width / 2.0 - $segment_left) / $site) * $site + $segment_left}]
          set x [expr {min(max($x, $left), $right - $width)}]
          set distance [expr {abs($x + $width / 2.0 - $target_x) + $rise}]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best [list $x $y $orient]
          }
        }
        set free_left [expr {max($free_left, $span_right)}]
        if { $free_left >= $segment_right } {
          break
        }
      }
    }
  }
  return $best
}

# =============================================================================
# Clusters
# =============================================================================

# One cluster for each tile of the grid that holds registers, at the
# centroid of the tile's registers. The tile count is the smallest at which
# a tile is no larger than the pitch.
set core_width  [expr {[$core dx]}]
set core_height [expr {[$core dy]}]
set columns_count [expr {int(ceil($core_width / double([spares::um $::env(OMR_SPARE_PITCH)])))}]
set rows_count    [expr {int(ceil($core_height / double([spares::um $::env(OMR_SPARE_PITCH)])))}]
set tile_width  [expr {$core_width / double($columns_count)}]
set tile_height [expr {$core_height / double($rows_count)}]

set tiles [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($columns_count - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row    [expr {min($rows_count - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tiles [list $column $row] [list $x $y]
}

# Tile centroids, then a tile whose registers all lie within the reach of
# another tile's centroid gives up its cluster, fewest registers first.
set targets [dict create]
dict for {key points} $tiles {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set targets $key [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set reach [spares::um $::env(OMR_SPARE_MERGE_UM)]
set by_count [lsort -integer -index 1 [lmap key [dict keys $tiles] {list $key [llength [dict get $tiles $key]]}]]
foreach entry $by_count {
  set key [lindex $entry 0]
  set served 1
  foreach point [dict get $tiles $key] {
    lassign $point x y
    set nearest Inf
    dict for {other target} $targets {
      if { $other ne $key } {
        set nearest [expr {min($nearest, hypot($x - [lindex $target 0], $y - [lindex $target 1]))}]
      }
    }
    if { $nearest > $reach } {
      set served 0
      break
    }
  }
  if { $served } {
    dict unset targets $key
    puts "spares: tile $key with [llength [dict get $tiles $key]] registers is served by its neighbours"
  }
}

set created 0
foreach key [lsort -dictionary [dict keys $targets]] {
  lassign $key column row
  lassign [dict get $targets $key] target_x target_y
  set points [dict get $tiles $key]
  set cluster spare_x${column}y${row}

  set low_net  [odb::dbNet_create $block ${cluster}_tielo]
  set high_net [odb::dbNet_create $block ${cluster}_tiehi]
  set cells [list [list tielo $tie_low 0] [list tiehi $tie_high 0]]
  foreach {name master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $name $master $index]
    }
  }

  # Widest first, so the flops take the nearest long gaps
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $cells]
  set cluster_cells {}
  foreach entry $cells {
    lassign $entry name master index
    set spot [spares::spot $target_x $target_y [$master getWidth] [$master getHeight]]
    if { [llength $spot] == 0 } {
      utl::error FLW 954 "spares: no free site for $cluster $name"
    }
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master ${cluster}_${name}_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    spares::take $y [expr {$y + [$master getHeight]}] $x [expr {$x + [$master getWidth]}]
    lappend cluster_cells $inst

    # Inputs to a tie net, outputs open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $name eq "tielo" } {
        $iterm connect $low_net
      } elseif { $name eq "tiehi" } {
        $iterm connect $high_net
      } elseif { [$mterm getIoType] eq "INPUT" } {
        $iterm connect [expr {$name in $high_tied ? $high_net : $low_net}]
      }
    }
  }
  incr created [llength $cluster_cells]
  puts [format "spares: %-12s %3d cells at %6.1f %6.1f for %4d registers" $cluster \
    [llength $cluster_cells] [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] [llength $points]]
}

# global_connect skips a cell marked dont_touch (ODB-0383), so the supplies
# are joined first.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    foreach supply {VDD VSS} {
      if { [[$inst findITerm $supply] getNet] eq "NULL" } {
        utl::error FLW 955 "spares: [$inst getName]/$supply is on no net"
      }
    }
  }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

check_placement -verbose
puts "spares: $created cells in [dict size $targets] clusters, tiles of [format %.2f [expr {$tile_width / $dbu}]] x [format %.2f [expr {$tile_height / $dbu}]] um"
