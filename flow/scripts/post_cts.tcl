# =============================================================================
# post_cts.tcl -- clock branch balance, SRAM taps and repair after the tree
# =============================================================================

set omr_clock::buffer_count 0
set omr_clock::buffer_serial 0

# clock_trunk.tcl moved clk to the tap point for the tree builder
read_sdc $::env(OMR_CTS_SDC)
set_propagated_clock [all_clocks]

# Chains follow the leaf nets from here on
source $::env(OMR_FLOW)/scripts/scan_restitch.tcl

# =============================================================================
# Procedures
# =============================================================================

proc omr_clock::sta_pin { iterm } {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc omr_clock::arrival { iterm } {
  set time [get_property [sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $time] } {
    utl::error FLW 941 "post_cts: no clock arrival at [[$iterm getInst] getName]"
  }
  return $time
}

proc omr_clock::is_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc omr_clock::is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc omr_clock::mean { values } {
  if { [llength $values] == 0 } {
    utl::error FLW 942 "post_cts: mean of no arrivals"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Nets from a pin's own net up through the clock buffers, each with the
# instance that drives it. The walk stops at a clock gate, the test clock
# mux or the port (NULL).
proc omr_clock::ancestry { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      lappend chain [list $net NULL]
      break
    }
    set inst [$driver getInst]
    lappend chain [list $net $inst]
    if { ![is_buffer $inst] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc omr_clock::move { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# A clock buffer between a net and one pin. The tree is estimated again
# before the next measurement, so the netlist is edited directly.
proc omr_clock::buffer_before { iterm name cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    utl::error FLW 944 "post_cts: cannot create $name"
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set upstream [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  $iterm connect $net
  return $inst
}

# Names come from a serial of their own, since the test clock mux leg also
# removes balance buffers.
proc omr_clock::new_buffer { iterm } {
  variable buffer_count
  variable buffer_serial
  set inst [buffer_before $iterm omr_clock_balance_$buffer_serial $::env(OMR_BALANCE_BUFFER)]
  incr buffer_serial
  incr buffer_count
  return $inst
}

# Every flop by domain ("port" below the tap point, or the test clock mux)
# and clock gate ("" for a free flop), with the means of each group. A free
# flop also records the pin on its domain's top net that its branch hangs
# from, where the free flops of a domain are delayed as one.
proc omr_clock::survey { } {
  variable tap_net
  variable gates {}
  variable muxes {}
  variable roots {}
  variable free_pins {}
  set free {}
  set gated {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    # A spare flop's clock is tied low and joins no tree
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      continue
    }
    set chain [ancestry $iterm]
    set top [lindex $chain end 1]
    set gate ""
    if { $top ne "NULL" && [is_gate $top] } {
      set gate [$top getName]
      set clock_input [$top findITerm CLK]
      set chain [ancestry $clock_input]
      set top [lindex $chain end 1]
      dict set gates $gate [list $clock_input [expr {$top eq "NULL" ? "port" : [$top getName]}]]
    }
    set domain [expr {$top eq "NULL" ? "port" : [$top getName]}]
    set top_net [expr {$top eq "NULL" ? $tap_net : [[$top findITerm Y] getNet]}]
    if { $top ne "NULL" } {
      foreach input [$top getITerms] {
        set net [$input getNet]
        if { [$input isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"
             && [$net getFirstOutput] ne "NULL" } {
          dict set muxes $domain $input
        }
      }
    }
    set time [arrival $iterm]
    if { $gate ne "" } {
      dict lappend gated $gate $time
      continue
    }
    dict lappend free $domain $time
    if { $domain eq "port" } {
      lappend free_pins $iterm
    }
    for {set level 1} {$level < [llength $chain]} {incr level} {
      if { [lindex $chain $level 0] eq $top_net } {
        set root [[lindex $chain [expr {$level - 1}] 1] findITerm A]
        dict set roots $domain $root $root
        break
      }
    }
  }
  variable free_means {}
  dict for {domain times} $free {
    dict set free_means $domain [mean $times]
  }
  variable gated_means {}
  dict for {gate times} $gated {
    dict set gated_means $gate [mean $times]
  }
}

proc omr_clock::gate_offset { gate } {
  variable gates
  variable gated_means
  variable free_means
  set domain [lindex [dict get $gates $gate] 1]
  return [expr {[dict get $gated_means $gate] - [dict get $free_means $domain]}]
}

# The middle of the APB domain's groups, free and gated, against the free
# flops below the port, which centres every APB group on them
proc omr_clock::mux_offset { domain } {
  variable free_means
  variable gated_means
  variable gates
  set means [list [dict get $free_means $domain]]
  dict for {gate entry} $gates {
    if { [lindex $entry 1] eq $domain } {
      lappend means [dict get $gated_means $gate]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2.0}]
  return [expr {$middle - [dict get $free_means port]}]
}

# Nets of the free flop nearest to a pin, from its own net up to the tap
# point, which stays clear of the sparse tree that the clock gates hang from.
# With through set, the branch goes on up the trunk to the last trunk net.
proc omr_clock::nearest_branch { iterm through } {
  variable tap_net
  variable free_pins
  lassign [$iterm getAvgXY] found x0 y0
  set nearest ""
  set nearest_distance 1e12
  foreach pin $free_pins {
    lassign [$pin getAvgXY] found x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $distance < $nearest_distance } {
      set nearest $pin
      set nearest_distance $distance
    }
  }
  set nets {}
  foreach link [ancestry $nearest] {
    lassign $link net driver
    if { $driver eq "NULL" || (!$through && $net eq $tap_net) } {
      break
    }
    lappend nets $net
  }
  return $nets
}

# Taps, each a pair of buffers that drives one pin: a head at the driver of
# a level of a branch, where the level only sees a buffer input, and a foot
# at the pin. The head is tried on every level that arrives ahead of the
# tap's target, and every level is measured. Each tap keeps the level that
# brings its pin closest to the target once balance buffers ahead of the
# foot have made up for a level that comes early.
proc omr_clock::new_tap { iterm name } {
  set foot [buffer_before $iterm ${name}_foot $::env(OMR_TAP_BUFFER)]
  return [buffer_before [$foot findITerm A] ${name}_head $::env(OMR_TAP_BUFFER)]
}

proc omr_clock::foot_input { head } {
  foreach load [[[$head findITerm Y] getNet] getITerms] {
    if { [$load isInputSignal] } {
      return $load
    }
  }
}

proc omr_clock::place_tap { head net } {
  move [$head findITerm A] $net
  lassign [[$net getFirstOutput] getAvgXY] located x y
  $head setLocation $x $y
}

proc omr_clock::tap_levels { taps } {
  set step $::env(OMR_BALANCE_BUFFER_PS)
  set options {}
  set rounds 0
  foreach tap $taps {
    lassign $tap name pin head branch target
    set list {}
    foreach net $branch {
      if { [arrival [$net getFirstOutput]] < $target } {
        lappend list $net
      }
    }
    if { [llength $list] == 0 } {
      lappend list [lindex $branch end]
    }
    dict set options $name $list
    set rounds [expr {max($rounds, [llength $list])}]
  }

  set costs {}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach tap $taps {
      lassign $tap name pin head branch target
      set list [dict get $options $name]
      place_tap $head [lindex $list [expr {min($round, [llength $list] - 1)}]]
    }
    estimate_parasitics -placement
    foreach tap $taps {
      lassign $tap name pin head branch target
      set index [expr {min($round, [llength [dict get $options $name]] - 1)}]
      set early [expr {$target - [arrival $pin]}]
      set count [expr {max(0, round($early / $step))}]
      dict set costs $name $index [list [expr {abs($early - $count * $step) + $count}] $count]
    }
  }

  foreach tap $taps {
    lassign $tap name pin head branch target
    set best 0
    dict for {index cost} [dict get $costs $name] {
      if { [lindex $cost 0] < [lindex [dict get $costs $name $best] 0] } {
        set best $index
      }
    }
    place_tap $head [lindex [dict get $options $name] $best]
    for {set buffer 0} {$buffer < [lindex [dict get $costs $name $best] 1]} {incr buffer} {
      new_buffer [foot_input $head]
    }
  }

  # The buffers were counted from one measurement. A tap still early by
  # more than half a buffer gets one more.
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach tap $taps {
      lassign $tap name pin head branch target
      if { $target - [arrival $pin] > 0.5 * $step } {
        new_buffer [foot_input $head]
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
}

# One round of gate balance by delay only: a balance buffer ahead of the
# free flops of a domain whose latest gate is late, else balance buffers
# ahead of each gate that comes early. Below the port that delay adds to the
# insertion delay of every flop, so there it waits until the gate is late by
# half a buffer more. Hanging a gate higher up instead loads the nets above
# every other gate there, and the next round misses by that much.
proc omr_clock::balance_round { with_roots } {
  variable gates
  variable roots
  set tolerance $::env(OMR_GATE_TOLERANCE_PS)
  set step $::env(OMR_BALANCE_BUFFER_PS)
  set changed 0

  set late {}
  dict for {gate entry} $gates {
    lassign $entry input domain
    set limit [expr {$domain eq "port" ? $tolerance + 0.5 * $step : $tolerance}]
    if { $with_roots && [gate_offset $gate] > $limit } {
      dict set late $domain 1
    }
  }
  dict for {domain flag} $late {
    dict for {name root} [dict get $roots $domain] {
      new_buffer $root
    }
    incr changed
    puts "post_cts: $domain, a balance buffer ahead of the free flops"
  }

  dict for {gate entry} $gates {
    lassign $entry input domain
    set offset [gate_offset $gate]
    if { [dict exists $late $domain] || $offset >= -$tolerance || $offset >= -0.5 * $step } {
      continue
    }
    set count [expr {max(1, round(-$offset / $step))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      new_buffer $input
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    }
    incr changed
    puts [format "post_cts: %-48s %+6.1f ps, %d balance buffers" $gate $offset $count]
  }
  return $changed
}

# =============================================================================
# Clock gates
# =============================================================================

# Gated flops sit behind the gate and a small tree of its own. The gates are
# balanced ahead of the taps, since a delay ahead of the free flops of the
# APB domain moves that domain against the port.
estimate_parasitics -placement
omr_clock::survey
for {set round 1} {$round <= 4} {incr round} {
  if { [omr_clock::balance_round 1] == 0 } {
    break
  }
  estimate_parasitics -placement
  omr_clock::survey
}

# =============================================================================
# Taps for the test clock mux and the SRAMs
# =============================================================================

# The mux adds its delay ahead of the APB domain, which runs on clk in test
# mode. Its clk input gets a tap on the branch of the nearest free flop, at
# the level where the APB domain meets the free flops below the port. That
# level can lie on the trunk, above every gate and flop.
estimate_parasitics -placement
omr_clock::survey
set taps {}
dict for {domain input} $omr_clock::muxes {
  set output [[[$input getInst] findITerm Y] getNet]
  set target [expr {[omr_clock::arrival [$output getFirstOutput]] - [omr_clock::mux_offset $domain]}]
  set branch [omr_clock::nearest_branch $input 1]
  set head [omr_clock::new_tap $input omr_clock_mux_[llength $taps]]
  lappend taps [list $domain [$output getFirstOutput] $head $branch $target]
}

# Each SRAM gets a tap on the branch of the nearest free flop, at the level
# that clocks it OMR_SRAM_LEAD_PS ahead of the mean arrival of the free
# flops below the port. That covers the SRAM input hold.
set free_times {}
foreach iterm $omr_clock::free_pins {
  lappend free_times [omr_clock::arrival $iterm]
}
set sram_target [expr {[omr_clock::mean $free_times] - $::env(OMR_SRAM_LEAD_PS)}]
set sram_feet {}
foreach iterm $omr_clock::sram_pins {
  set macro [[$iterm getInst] getName]
  if { [dict exists $sram_feet $macro] } {
    $iterm connect [[[dict get $sram_feet $macro] findITerm Y] getNet]
    continue
  }
  set branch [omr_clock::nearest_branch $iterm 0]
  $iterm connect [lindex $branch 0]
  set head [omr_clock::new_tap $iterm omr_clock_sram_[dict size $sram_feet]]
  dict set sram_feet $macro [[[$iterm getNet] getFirstOutput] getInst]
  lappend taps [list $macro $iterm $head $branch $sram_target]
}

omr_clock::tap_levels $taps

# The taps loaded the tree, so early gates get a last look.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  omr_clock::survey
  if { [omr_clock::balance_round 0] == 0 } {
    break
  }
}

# =============================================================================
# Test clock mux leg in shift
# =============================================================================

# In test mode the whole APB domain runs on clk behind the mux's clk leg,
# and the clock report judges its groups (free flops and each clock gate)
# against every flop on clk, at SS and at FF. Run r12 left its gates 25 ps
# early at SS and 31 ps early at FF once routed, for two causes measured on
# that run:
# - The head sat at the trunk's first buffer and drove 125 um of wire to
#   the foot unbuffered. Estimated on M5, that wire and the slew it gave the
#   next buffer took 48.7 ps at SS; routed, 80 um of it on M6, 32.4 ps. Here
#   the leg gets a repeater every OMR_TAP_REPEAT_UM, where the estimate
#   holds.
# - The leg was balanced at SS only. The mux (an LVT cell) and the compact
#   APB tree speed up more at FF than the core tree, whose trunk is mostly
#   wire: with the same wires the domain came 11 ps earlier at FF than at
#   SS. Here the leg is balanced at both corners at once. With both loaded,
#   a pin's late arrival is the SS one and its early arrival the FF one.
#
# Each level of the branch that arrives ahead of the tap's target is tried
# for the head, with its repeaters and no balance buffer. The level that needs the fewest balance buffers to come
# level is kept, and there the count of balance buffers, and the flavour of
# the last one (SLVT, LVT, RVT steps), is chosen that brings the worst APB
# group closest to the free flops below the port at the worse corner.

# Flops of the APB domain by group: "free" or the clock gate's name
proc omr_clock::apb_groups { } {
  set groups {}
  foreach pin [all_registers -clock pclk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set top [lindex [ancestry $iterm] end 1]
    set group [expr {$top ne "NULL" && [is_gate $top] ? [$top getName] : "free"}]
    dict lappend groups $group $iterm
  }
  return $groups
}

# Offsets of every APB group from the free flops below the port, at SS
# (late arrivals) and FF (early arrivals), after a new estimate
proc omr_clock::leg_offsets { groups } {
  variable free_pins
  estimate_parasitics -placement
  set offsets {}
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set times {}
    foreach iterm $free_pins {
      lappend times [get_property [sta_pin $iterm] $property]
    }
    set reference [mean $times]
    dict for {group pins} $groups {
      set times {}
      foreach iterm $pins {
        lappend times [get_property [sta_pin $iterm] $property]
      }
      dict set offsets $corner $group [expr {[mean $times] - $reference}]
    }
  }
  return $offsets
}

# Worst offset of any group at either corner, and the middle of the groups
# averaged over the corners (negative: the domain is early)
proc omr_clock::leg_error { offsets } {
  set worst 0.0
  set middles {}
  dict for {corner groups} $offsets {
    set values [dict values $groups]
    foreach value $values {
      set worst [expr {max($worst, abs($value))}]
    }
    lappend middles [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return [list $worst [mean $middles]]
}

# Every buffer between the head and the foot goes, the foot hangs on the
# head again.
proc omr_clock::clear_leg { head foot } {
  variable buffer_count
  set block [ord::get_db_block]
  set input [$foot findITerm A]
  set head_net [[$head findITerm Y] getNet]
  while { [$input getNet] ne $head_net } {
    set net [$input getNet]
    set inst [[$net getFirstOutput] getInst]
    if { [string match omr_clock_balance_* [$inst getName]] } {
      incr buffer_count -1
    }
    set upstream [[$inst findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Repeaters from the head to the foot, one every OMR_TAP_REPEAT_UM along the
# path up or down first, then across, each moved on past any macro
proc omr_clock::repeat_leg { head foot name } {
  lassign [[$head findITerm Y] getAvgXY] found x0 y0
  lassign [[$foot findITerm A] getAvgXY] found x1 y1
  set path [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
                 [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  lassign $path x0 y0 x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil($length / $::env(OMR_TAP_REPEAT_UM))) - 1)}]
  set boxes [macro_boxes 1.5]
  # From the foot back to the head, each new repeater ahead of the last
  for {set k $count} {$k >= 1} {incr k -1} {
    set s [expr {$length * $k / ($count + 1)}]
    lassign [along $path $s] x y
    while { [blocked $x $y $boxes] && $s < $length } {
      set s [expr {min($length, $s + 1.0)}]
      lassign [along $path $s] x y
    }
    set load [foot_input $head]
    set inst [buffer_before $load ${name}_repeat_$k $::env(OMR_TAP_BUFFER)]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  return $count
}

# Balance buffers ahead of the foot: count in all, the one next to the foot
# in the given flavour
proc omr_clock::set_leg_balance { foot count flavour } {
  variable buffer_count
  set input [$foot findITerm A]
  set present 0
  set net [$input getNet]
  while { [string match omr_clock_balance_* [[[$net getFirstOutput] getInst] getName]] } {
    incr present
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  for {} {$present > $count} {incr present -1} {
    set net [$input getNet]
    set inst [[$net getFirstOutput] getInst]
    set upstream [[$inst findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr buffer_count -1
  }
  for {} {$present < $count} {incr present} {
    new_buffer $input
  }
  if { $count > 0 } {
    set last [[[$input getNet] getFirstOutput] getInst]
    $last swapMaster [[ord::get_db] findMaster \
      [regsub {_[A-Z]+$} $::env(OMR_BALANCE_BUFFER) _$flavour]]
  }
}

set_case_analysis 1 [get_ports test_mode]
set apb_groups [omr_clock::apb_groups]
set step $::env(OMR_BALANCE_BUFFER_PS)
foreach tap $taps {
  lassign $tap name pin head branch target
  if { ![dict exists $omr_clock::muxes $name] } {
    continue
  }
  set mux_input [dict get $omr_clock::muxes $name]
  set foot [[[$mux_input getNet] getFirstOutput] getInst]

  # Levels: each is costed as in tap_levels, by what is left once balance
  # buffers have made up for an early level, plus one ps a buffer. A buffer
  # is counted at 0.8 of its SS delay, its mean over the two corners.
  set prefix [regsub {_head$} [$head getName] ""]
  set best_level ""
  set best_cost 1e9
  foreach net $branch {
    if { [omr_clock::arrival [$net getFirstOutput]] >= $target } {
      continue
    }
    omr_clock::clear_leg $head $foot
    omr_clock::place_tap $head $net
    set repeaters [omr_clock::repeat_leg $head $foot $prefix]
    lassign [omr_clock::leg_error [omr_clock::leg_offsets $apb_groups]] worst middle
    set count [expr {max(0, round(-$middle / (0.8 * $step)))}]
    set cost [expr {abs($middle + $count * 0.8 * $step) + $count}]
    puts [format "post_cts: shift leg from %-32s %d repeaters, middle %+6.1f ps, worst %5.1f ps, cost %.1f" \
      [$net getName] $repeaters $middle $worst $cost]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best_level $net
    }
  }
  if { $best_level eq "" } {
    utl::error FLW 943 "post_cts: no level of the branch for the test clock mux leg"
  }
  omr_clock::clear_leg $head $foot
  omr_clock::place_tap $head $best_level
  omr_clock::repeat_leg $head $foot $prefix

  # Balance buffers: counts up from none until the worst offset grows, then
  # the last one in each slower flavour at the best count and one below
  set trials {}
  set best {1e9 0 SL}
  for {set count 0} {$count <= 12} {incr count} {
    omr_clock::set_leg_balance $foot $count SL
    set worst [lindex [omr_clock::leg_error [omr_clock::leg_offsets $apb_groups]] 0]
    lappend trials [list $worst $count SL]
    if { $worst < [lindex $best 0] } {
      set best [list $worst $count SL]
    } elseif { $count > [lindex $best 1] + 1 } {
      break
    }
  }
  set coarse [lindex $best 1]
  foreach count [list [expr {$coarse - 1}] $coarse] {
    if { $count < 1 } {
      continue
    }
    foreach flavour {L R} {
      omr_clock::set_leg_balance $foot $count $flavour
      set worst [lindex [omr_clock::leg_error [omr_clock::leg_offsets $apb_groups]] 0]
      lappend trials [list $worst $count $flavour]
      if { $worst < [lindex $best 0] } {
        set best [list $worst $count $flavour]
      }
    }
  }
  foreach trial $trials {
    puts [format "post_cts: shift leg, %2d balance buffers, last one %-2s: worst group %5.1f ps" \
      [lindex $trial 1] [lindex $trial 2] [lindex $trial 0]]
  }
  lassign $best worst count flavour
  omr_clock::set_leg_balance $foot $count $flavour
  set offsets [omr_clock::leg_offsets $apb_groups]
  dict for {corner groups} $offsets {
    set values [dict values $groups]
    puts [format "post_cts: shift leg from %s, %d balance buffers (last %s), APB groups %+6.1f to %+6.1f ps at %s" \
      [$best_level getName] $count $flavour [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [string toupper $corner]]
  }
}
unset_case_analysis [get_ports test_mode]

# =============================================================================
# Legalize and measure
# =============================================================================

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
omr_clock::survey

# The test clock mux leg is aimed at both corners, not at its SS target, and
# reports itself above.
foreach tap $taps {
  lassign $tap name pin head branch target
  if { [dict exists $omr_clock::muxes $name] } {
    continue
  }
  puts [format "post_cts: %-28s from %-36s %+6.1f ps off its target" $name \
    [[[$head findITerm A] getNet] getName] [expr {[omr_clock::arrival $pin] - $target}]]
}
dict for {domain input} $omr_clock::muxes {
  puts [format "post_cts: %-28s %+6.1f ps from the free flops below the port" \
    $domain [omr_clock::mux_offset $domain]]
}
set worst 0.0
dict for {gate entry} $omr_clock::gates {
  set offset [omr_clock::gate_offset $gate]
  if { abs($offset) > abs($worst) } {
    set worst $offset
  }
}
puts [format "post_cts: %d clock gates, worst %+.1f ps, %d balance buffers, %d taps" \
  [dict size $omr_clock::gates] $worst $omr_clock::buffer_count [llength $taps]]

# =============================================================================
# Repair
# =============================================================================

# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(OMR_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
