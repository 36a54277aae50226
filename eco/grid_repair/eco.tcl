# =============================================================================
# eco.tcl -- supply grid shapes brought to the kit's rules
# =============================================================================
#
# Metal-only change on release 1.4's final database (run r26). It changes
# supply shapes only; no cell, signal wire or pin moves.
#
# 1. Where the core grid's M7 straps cross the 0.16 um channel between the
#    halos of the two line delays, the grid generator leaves a piece 16 nm
#    tall, with a V7 array onto the M8 strap above it. The piece is under
#    the 44 nm that the kit allows along M7 (rule M7.W.5 of the kit's
#    deck), and its cuts stand out of it (V7.AUX.1). It joins nothing but
#    that M8 strap. The script removes every supply piece on M4 to M7 that
#    is shorter than 44 nm along its routing direction, with the vias that
#    land on it, and stops without writing if such a piece has vias to both
#    the layer below and the layer above, since it would then carry current.
#
# 2. Each via stack from an M2 rail to an M5 strap has an M3 pad 90 nm wide
#    and 34 nm tall, the union of its V2 and V3 arrays' enclosures. Its
#    ends, 34 nm long, count as short edges in the ASAP7 design rule manual
#    (table 3.12.1), which wants 25 nm from such an edge to the side of
#    another M3 shape (M3.S.2); the router keeps the technology LEF's 18 nm
#    there, since its line-end rule starts below 25 nm. For each pad that
#    eco/grid_repair/pad_plan.py lists, with another shape within 25 nm of
#    an end, the script adds a rectangle of the pad's width and 37 nm tall,
#    over the pad and 3 nm beyond its top or bottom as the plan says, so
#    that its ends are long edges, held to the 18 nm of M3.S.1.
#
# Inputs: OMR_ECO_BASE (database to edit), OMR_ECO_OUT (database to write),
# OMR_ECO_PADS (the plan). Each change is printed as a line starting with
# 'eco:'.

set block_db $env(OMR_ECO_BASE)
set out_db   $env(OMR_ECO_OUT)

read_db $block_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_extent [expr {round(0.044 * $dbu)}]
set plan_file $env(OMR_ECO_PADS)
# Routing direction of the track layers: the extent is measured along it
array set routed {M4 horizontal M5 vertical M6 horizontal M7 vertical}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# The via's own shapes on one layer, as boxes placed where the via stands
proc via_boxes {sbox layer} {
  set via [via_master $sbox]
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach shape [$via getBoxes] {
    set shape_layer [$shape getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
      lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $boxes
}

proc via_master {sbox} {
  if {[$sbox getTechVia] ne "NULL"} {
    return [$sbox getTechVia]
  }
  return [$sbox getBlockVia]
}

proc via_layers {sbox} {
  set via [via_master $sbox]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName]]
}

# First the whole grid is read, then the removals are made, so that no
# handle is used after its shape is gone.
set removals {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set net_name [$net getName]
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } else {
        lappend wires $sbox
      }
    }
  }
  foreach sbox $wires {
    set layer [[$sbox getTechLayer] getName]
    if {![info exists routed($layer)]} continue
    if {$routed($layer) eq "vertical"} {
      set extent [expr {[$sbox yMax] - [$sbox yMin]}]
    } else {
      set extent [expr {[$sbox xMax] - [$sbox xMin]}]
    }
    if {$extent >= $min_extent} continue
    set piece [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]

    # The vias that land on the piece, and the layers they join it to
    set landed {}
    set other_layers {}
    foreach via $vias {
      foreach shape [via_boxes $via $layer] {
        if {[overlaps $shape $piece]} {
          lappend landed $via
          lassign [via_layers $via] bottom top
          lappend other_layers [expr {$bottom eq $layer ? $top : $bottom}]
          break
        }
      }
    }
    if {[llength [lsort -unique $other_layers]] > 1} {
      puts "eco: ERROR, $net_name $layer piece at ([um [lindex $piece 0]], [um [lindex $piece 1]]) joins\
            [lsort -unique $other_layers]; it carries current and is left for a change by hand"
      exit 1
    }
    puts "eco: removed $net_name $layer piece ([um [lindex $piece 0]] [um [lindex $piece 1]])\
          ([um [lindex $piece 2]] [um [lindex $piece 3]]), [um $extent] um along its direction"
    foreach via $landed {
      lassign [via_layers $via] bottom top name
      puts "eco: removed $net_name via $name at ([um [$via xMin]] [um [$via yMin]])\
            ([um [$via xMax]] [um [$via yMax]]), $bottom to $top"
    }
    lappend removals [list $sbox $landed]
  }
}

set pieces 0
set removed_vias {}
foreach removal $removals {
  lassign $removal sbox landed
  foreach via $landed {
    if {$via in $removed_vias} continue
    lappend removed_vias $via
    odb::dbSBox_destroy $via
  }
  odb::dbSBox_destroy $sbox
  incr pieces
}

puts "eco: $pieces supply pieces and [llength $removed_vias] vias removed"
if {$pieces == 0} {
  puts "eco: ERROR, no supply piece is shorter than [um $min_extent] um; nothing to change"
  exit 1
}

# -----------------------------------------------------------------------------
# 2. M3 pads of the via stacks
# -----------------------------------------------------------------------------

# The plan: pad (x0 y0 x1 y1, um) -> its new bottom and top
set plan [dict create]
set unresolved 0
set handle [open $plan_file]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  if {[lindex $line 0] eq "grow" && [llength $line] == 7} {
    dict set plan [lrange $line 1 4] [lrange $line 5 6]
  } elseif {[lindex $line 0] eq "unresolved"} {
    puts "eco: ERROR, the pad at [lrange $line 1 4] has room on neither side"
    incr unresolved
  } else {
    puts "eco: ERROR, unread line in $plan_file: $line"
    exit 1
  }
}
close $handle
if {$unresolved || [dict size $plan] == 0} {
  puts "eco: ERROR, the plan $plan_file lists no pad to change or pads it cannot change"
  exit 1
}

# The M3 shapes of the supply vias that land on M3, gathered by the place
# of the via, so that the V2 and V3 arrays of one stack make one pad
set m3 [[$block getTech] findLayer M3]
set grown 0
set used [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set pads [dict create]
  set swire ""
  foreach wire [$net getSWires] {
    if {$swire eq ""} { set swire $wire }
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} continue
      lassign [via_layers $sbox] bottom top
      if {$bottom ne "M3" && $top ne "M3"} continue
      foreach shape [via_boxes $sbox M3] {
        set key [join [$sbox getViaXY] ,]
        if {[dict exists $pads $key]} {
          lassign [dict get $pads $key] x0 y0 x1 y1
          lassign $shape a0 b0 a1 b1
          dict set pads $key [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                                   [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        } else {
          dict set pads $key $shape
        }
      }
    }
  }
  dict for {key pad} $pads {
    lassign $pad x0 y0 x1 y1
    set place [list [um $x0] [um $y0] [um $x1] [um $y1]]
    if {![dict exists $plan $place]} continue
    lassign [dict get $plan $place] new_bottom new_top
    set new_bottom [expr {round($new_bottom * $dbu)}]
    set new_top [expr {round($new_top * $dbu)}]
    odb::dbSBox_create $swire $m3 $x0 $new_bottom $x1 $new_top STRIPE
    dict set used $place 1
    incr grown
    if {$grown <= 3} {
      puts "eco: [$net getName] M3 pad ([um $x0] [um $y0]) ([um $x1] [um $y1]) covered by\
            ([um $x0] [um $new_bottom]) ([um $x1] [um $new_top])"
    }
  }
}
puts "eco: $grown M3 pads of via stacks made 0.037 um tall, as planned in $plan_file"
if {$grown != [dict size $plan]} {
  dict for {place change} $plan {
    if {![dict exists $used $place]} { puts "eco: ERROR, no supply pad at $place, which the plan lists" }
  }
  exit 1
}

write_db $out_db
