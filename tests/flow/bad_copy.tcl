# =============================================================================
# bad_copy.tcl -- placed database copy with chosen defects
# =============================================================================

read_db $::env(OMR_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set folder  $::env(OMR_EXPECT_DIR)
set defects $::env(OMR_DEFECTS)

# The pattern a check must print for a defect, one extended regular
# expression a line, written next to the copy for the runner.
proc expect { defect pattern } {
  set channel [open [file join $::folder $defect.expect] a]
  puts $channel $pattern
  close $channel
}

proc literal { text } {
  regsub -all {[][\\.^$*+?(){}|]} $text {\\&} escaped
  return $escaped
}

# Locked and firm instances refuse a move, so the status is lifted for the
# edit and put back afterwards.
proc keeping_status { inst body } {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  uplevel 1 $body
  $inst setPlacementStatus $status
}

# The rotated macro is shifted back onto its old lower-left corner, so that
# only its orientation changes.
proc rotate { inst orient } {
  set before [$inst getBBox]
  set left   [$before xMin]
  set bottom [$before yMin]
  keeping_status $inst {
    $inst setOrient $orient
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
  }
}

# First spare cell of a type, in name order
proc first_spare { type } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match spare_*_${type}_* [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] == 0 } {
    error "bad_copy: no spare $type"
  }
  return [instance [lindex [lsort -dictionary $found] 0]]
}

# dont_touch on a spare and on its tie nets refuses any edit of its pins
proc loosen { inst } {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc instance { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "bad_copy: no instance $name"
  }
  return $inst
}

# =============================================================================
# check_flow defects
# =============================================================================

proc sram_r90 { } {
  set inst [instance u_guide_line0/u_macro]
  rotate $inst R90
  expect sram_r90 "^check_flow: macro [literal [$inst getName]]: orientation R90 is not upright$"
}

# u_win_next_odd is moved 20 um west, into u_win_next_even beside it.
proc macro_overlap { } {
  set inst  [instance u_win_next_odd/u_macro]
  set other [instance u_win_next_even/u_macro]
  lassign [$inst getLocation] x y
  keeping_status $inst { $inst setLocation [expr {$x - 20 * $::dbu}] $y }
  set one   [literal [$inst getName]]
  set two   [literal [$other getName]]
  expect macro_overlap "^check_flow: macros ($one and $two|$two and $one) overlap$"
}

proc macro_status { } {
  set inst [instance u_guide_line1/u_macro]
  $inst setPlacementStatus PLACED
  expect macro_status "^check_flow: macro [literal [$inst getName]]: status PLACED$"
}

# u_win_prev_even is moved 2 um south, across the die edge.
proc macro_outside { } {
  set inst [instance u_win_prev_even/u_macro]
  lassign [$inst getLocation] x y
  keeping_status $inst { $inst setLocation $x [expr {$y - 2 * $::dbu}] }
  expect macro_outside "^check_flow: macro [literal [$inst getName]]: outside the die$"
}

# The VDD pin of u_records is opened, and the stored VDD rule is replaced
# by one whose instance pattern leaves out u_records. The global_connect in
# the check then has no rule that reconnects the pin.
proc open_supply { } {
  set inst  [instance u_records/u_macro]
  set iterm [$inst findITerm VDD]
  set net   [$iterm getNet]
  if { $net == "NULL" } {
    error "bad_copy: [$inst getName]/VDD is already open"
  }
  set replaced 0
  foreach rule [$::block getGlobalConnects] {
    if { [[$rule getNet] getName] eq [$net getName] } {
      set pins [$rule getPinPattern]
      odb::dbGlobalConnect_destroy $rule
      odb::dbGlobalConnect_create $net NULL "^(?![literal [$inst getName]]$).*" $pins
      incr replaced
    }
  }
  if { $replaced == 0 } {
    error "bad_copy: no stored rule for net [$net getName]"
  }
  $iterm disconnect
  expect open_supply "^check_flow: supply pin [literal [$inst getName]]/VDD not on a POWER net$"
}

# A spare flop's clock pin leaves its tie for a live net, the scan enable
# port's, so it is no longer a constant that the check may pass over.
proc spare_clock_live { } {
  set inst  [first_spare DFFHQNx1]
  set iterm [$inst findITerm CLK]
  set live  [[$::block findBTerm scan_en] getNet]
  loosen $inst
  $iterm disconnect
  $iterm connect $live
  expect spare_clock_live "^check_flow: timing setup: no clock at [literal [$inst getName]]/CLK$"
}

# =============================================================================
# check_slices defects
# =============================================================================

# The first register of the first slice group is put exactly 2 um east of
# its stored slot.
proc slice_moved { } {
  source $::env(OMR_FLOW)/scripts/slice_groups.tcl
  set groups [slice_groups]
  if { [dict size $groups] == 0 } {
    error "bad_copy: no sliced registers"
  }
  set inst   [lindex [dict get $groups [lindex [dict keys $groups] 0]] 0]
  set slot_x [odb::dbIntProperty_find $inst omr_slot_x]
  set slot_y [odb::dbIntProperty_find $inst omr_slot_y]
  if { $slot_x == "NULL" || $slot_y == "NULL" } {
    error "bad_copy: [$inst getName] has no stored slot"
  }
  keeping_status $inst {
    $inst setLocation [expr {[$slot_x getValue] + 2 * $::dbu}] [$slot_y getValue]
  }
  expect slice_moved "^check_slices: [literal [$inst getName]]: 2\\.000 um from its slot$"
}

# =============================================================================
# check_targets defects
# =============================================================================

proc sram_r180 { } {
  set inst [instance u_win_prev_odd/u_macro]
  rotate $inst R180
  expect sram_r180 "^FAIL +sram/[literal [$inst getName]] +R180 "
}

# mask_valid leaves the east edge for the same height on the west edge.
proc port_edge { } {
  set bterm [$::block findBTerm mask_valid]
  set pins  [$bterm getBPins]
  if { [llength $pins] != 1 } {
    error "bad_copy: mask_valid has [llength $pins] pins"
  }
  set box    [lindex [[lindex $pins 0] getBoxes] 0]
  set layer  [$box getTechLayer]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set bottom [$box yMin]
  set top    [$box yMax]
  set die    [$::block getDieArea]
  odb::dbBPin_destroy [lindex $pins 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [$die xMin] $bottom [expr {[$die xMin] + $width}] $top
  $pin setPlacementStatus PLACED
  expect port_edge "^FAIL +port/mask_valid +on west, planned east$"
}

# Every core cell of L or R flavour whose SLVT twin is in the kit takes it,
# but for the dont_touch spares, which refuse a new master.
proc slvt_all { } {
  set db      [ord::get_db]
  set swapped 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$inst isDoNotTouch] } {
      continue
    }
    if { ![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin_name] } {
      continue
    }
    set twin [$db findMaster $twin_name]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
  if { $swapped == 0 } {
    error "bad_copy: no cell swapped to SLVT"
  }
  puts "bad_copy: $swapped cells swapped to SLVT"
  expect slvt_all "^FAIL +slvt +\[0-9\]+ of \[0-9\]+ cells SLVT"
}

# The SI pin of the first scan cell fed from inside the block is opened.
proc scan_cut { } {
  foreach inst [$::block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm SI]
    set net   [$iterm getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
      $iterm disconnect
      puts "bad_copy: [$inst getName]/SI opened, was on [$net getName]"
      expect scan_cut "^FAIL +scan/scan_in.* +breaks after \[0-9\]+ cells"
      expect scan_cut "^FAIL +scan/chains +7 complete chains, planned 8$"
      return
    }
  }
  error "bad_copy: no scan cell fed from inside the block"
}

# The cluster among the APB registers on the south edge is removed. Its
# registers lie 35.6 um from the next cluster on run r19's placement, the
# farthest of any single cluster's.
proc spare_gone { } {
  set removed 0
  foreach inst [$::block getInsts] {
    if { [string match spare_x4y0_* [$inst getName]] } {
      loosen $inst
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$::block getNets] {
    if { [string match spare_x4y0_* [$net getName]] } {
      odb::dbNet_destroy $net
    }
  }
  if { $removed == 0 } {
    error "bad_copy: no cluster spare_x4y0"
  }
  expect spare_gone "^FAIL +spares/spread +\[0-9\]+ registers, farthest \[0-9.\]+ um from a cluster"
}

# A spare NAND gate is put onto the first sliced register's slot.
proc spare_in_slice { } {
  set inst [first_spare NAND2x1]
  foreach other [$::block getInsts] {
    set slot_x [odb::dbIntProperty_find $other omr_slot_x]
    if { $slot_x != "NULL" } {
      set slot_y [odb::dbIntProperty_find $other omr_slot_y]
      keeping_status $inst { $inst setLocation [$slot_x getValue] [$slot_y getValue] }
      expect spare_in_slice "^FAIL +spares/slices +1 spares inside the \[0-9\]+ slice columns, such as [literal [$inst getName]]$"
      return
    }
  }
  error "bad_copy: no sliced register"
}

# A spare inverter's input is opened, and a spare buffer's output drives
# a second spare's input.
proc spare_untied { } {
  set inverter [first_spare INVx1]
  set buffer   [first_spare BUFx2]
  set load     [first_spare INVx3]
  foreach inst [list $inverter $buffer $load] {
    loosen $inst
  }
  [$inverter findITerm A] disconnect
  set net [odb::dbNet_create $::block spare_bad_net]
  [$buffer findITerm Y] connect $net
  [$load findITerm A] disconnect
  [$load findITerm A] connect $net
  expect spare_untied "^FAIL +spares/ties +\[0-9\]+ faults, such as "
}

# =============================================================================
# Copy
# =============================================================================

foreach defect $defects {
  file delete [file join $folder $defect.expect]
  $defect
  puts "bad_copy: $defect applied"
}
write_db $::env(OMR_BAD_DB)
