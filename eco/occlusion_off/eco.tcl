# =============================================================================
# eco.tcl -- OCCLUSION_OFF on the spare cells, metal only
# =============================================================================

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 961 "eco: $name is not set"
  }
  return $::env($name)
}

read_db [need_env OMR_ECO_BASE]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   {}

proc note { text } {
  puts "eco: $text"
  lappend ::log $text
}

# =============================================================================
# Change
# =============================================================================

# New flops: name, the registers whose leaf clock it takes (the sinks of an
# RTL clock gate, or registers by name), and its D input.
# A flop's name stands for its QN net, and every flop stores the value of
# its RTL twin, so each stage takes the inverse of the previous one's QN.
# The QN nets are named after the RTL registers, with _n for the polarity.
set flops {
  occlusion_off  gate:u_apb_regs/u_match_gain_gate/*           register_d
  committed_off  gate:u_apb_regs/u_committed_gate/*            occlusion_off_q
  captured_off   gate:u_config_sync/u_capture_gate/*           committed_off_q
  pending_off    gate:u_frame_ctrl/u_pending_gate/*            captured_off_q
  slot0_off      gate:u_frame_ctrl/g_slot\[0\].u_slot_gate/*   pending_off_q
  slot1_off      gate:u_frame_ctrl/g_slot\[1\].u_slot_gate/*   pending_off_q
  copy0_off      gate:u_frame_ctrl/g_copy\[0\].u_copy_gate/*   slot0_off_q
  copy1_off      gate:u_frame_ctrl/g_copy\[1\].u_copy_gate/*   slot1_off_q
  stage10_off    reg:u_frame_ctrl/stage_select\[9\]*           stage9_off
  stage11_off    reg:u_frame_ctrl/stage_select\[9\]*           stage10_off_q
  stage12_off    reg:u_decision/stage13_label\[*               stage11_off_q
  stage13_off    reg:u_decision/stage13_label\[*               stage12_off_q
}

set net_names {
  occlusion_off  u_apb_regs/occlusion_off_n
  committed_off  u_apb_regs/committed_occlusion_off_n
  captured_off   u_config_sync/config_occlusion_off_n
  pending_off    u_frame_ctrl/pending_occlusion_off_n
  slot0_off      u_frame_ctrl/g_slot_0_occlusion_off_n
  slot1_off      u_frame_ctrl/g_slot_1_occlusion_off_n
  copy0_off      u_frame_ctrl/g_copy_0_occlusion_off_n
  copy1_off      u_frame_ctrl/g_copy_1_occlusion_off_n
  stage10_off    u_frame_ctrl/stage_occlusion_off_10_n
  stage11_off    u_frame_ctrl/stage_occlusion_off_11_n
  stage12_off    u_frame_ctrl/stage_occlusion_off_12_n
  stage13_off    u_frame_ctrl/stage_occlusion_off_13_n
}

# New gates: output, function and inputs. An input is a new net, the QN of
# a register (qn:), the net on a register's pin (pin:REGISTER/PIN) or a
# named net (net:). Register names are the RTL's, as synthesis keeps them.
set gates {
  register_d         NOR2  {net:apb_reset  qn:u_apb_regs/write_data_q\[8\]*}
  occlusion_off_q    INV   {occlusion_off}
  committed_off_q    INV   {committed_off}
  captured_off_q     INV   {captured_off}
  pending_off_q      INV   {pending_off}
  slot0_off_q        INV   {slot0_off}
  slot1_off_q        INV   {slot1_off}
  stage9_select      INV   {qn:u_frame_ctrl/stage_select\[9\]*}
  stage9_off         AOI22 {copy0_off  qn:u_frame_ctrl/stage_select\[9\]*  copy1_off  stage9_select}
  stage10_off_q      INV   {stage10_off}
  stage11_off_q      INV   {stage11_off}
  stage12_off_q      INV   {stage12_off}
  stage13_off_q      INV   {stage13_off}
  label1_n           INV   {pin:u_decision/mask\[7\]*/D}
  mask7_d            NOR2  {label1_n  stage13_off_q}
  label_moved_n      AOI21 {pin:u_decision/mask\[7\]*/D  stage13_off_q  pin:u_decision/mask\[6\]*/D}
  mask6_d            INV   {label_moved_n}
  read_address_hi    NAND2 {qn:u_apb_regs/address_q\[11\]*  qn:u_apb_regs/address_q\[10\]*}
  read_address_mid   NAND2 {qn:u_apb_regs/address_q\[9\]*  qn:u_apb_regs/address_q\[8\]*}
  read_address_lo    NAND2 {qn:u_apb_regs/address_q\[7\]*  qn:u_apb_regs/address_q\[6\]*}
  read_address_low   NAND2 {qn:u_apb_regs/address_q\[5\]*  qn:u_apb_regs/address_q\[3\]*}
  read_address_word  NAND2 {qn:u_apb_regs/address_q\[2\]*  qn:u_apb_regs/write_q*}
  read_idle          NAND2 {qn:u_apb_regs/responded*  qn:u_apb_regs/apb_ready_register*}
  read_upper         NOR2  {read_address_hi  read_address_mid}
  read_middle        NOR2  {read_address_lo  read_address_low}
  read_lower         NOR2  {read_address_word  read_idle}
  read_hit           NOR2  {qn:u_apb_regs/address_q\[4\]*  qn:u_apb_regs/select_q*}
  read_field         NOR2  {qn:u_apb_regs/enable_q*  occlusion_off}
  read_upper_n       NAND2 {read_upper  read_middle}
  read_lower_n       NAND2 {read_lower  read_hit}
  read_address_ok    NOR2  {read_upper_n  read_lower_n}
  read_strobe_n      NAND2 {read_address_ok  read_field}
  read_data_n        INV   {pin:u_apb_regs/apb_rdata\[8\]*/D}
  read_data          OAI21 {read_strobe_n  net:apb_reset  read_data_n}
}

# Register pins that move to a new net
set rewires {
  {u_decision/mask\[7\]*}        D  mask7_d
  {u_decision/mask\[6\]*}        D  mask6_d
  {u_apb_regs/apb_rdata\[8\]*}   D  read_data
}

# Tables as dictionaries by name
set flop_of [dict create]
foreach {name peers source} $flops {
  dict set flop_of $name [list $peers $source]
}
set gate_of [dict create]
foreach {name function inputs} $gates {
  dict set gate_of $name [list $function $inputs]
}

# =============================================================================
# Netlist queries
# =============================================================================

# Instance names carry escaped brackets in the database, and * is the only
# wildcard of a pattern
proc plain { name } {
  return [string map {\\ ""} $name]
}

proc matches { pattern name } {
  return [string match [string map {[ \\[ ] \\]} [plain $pattern]] [plain $name]]
}

proc is_register { inst } {
  return [[$inst getMaster] isSequential]
}

proc find_one { pattern {filter is_register} } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [matches $pattern [$inst getName]] && [$filter $inst] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 962 "eco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 963 "eco: [$inst getName] has no output pin"
}

proc xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um { value } {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Clock sinks below an RTL clock gate, through the tree's buffers, by leaf net
proc gate_leaves { pattern } {
  set icg [find_one $pattern is_clock_gate]
  set leaves [dict create]
  set queue [list [[output_iterm $icg] getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        dict lappend leaves [$net getName] $inst
      } elseif { [[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4 } {
        lappend queue [[output_iterm $inst] getNet]
      }
    }
  }
  if { [dict size $leaves] == 0 } {
    utl::error FLW 964 "eco: no registers below $pattern"
  }
  return $leaves
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_any { inst } {
  return 1
}

# =============================================================================
# Spares
# =============================================================================

# A spare is a dont_touch cell whose inputs all hang on tie cells and whose
# outputs drive nothing. Its cluster's tie nets are those on its inputs.
proc tie_kind { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { [string match TIEHI* [$master getName]] } {
        return high
      }
      if { [string match TIELO* [$master getName]] } {
        return low
      }
    }
  }
  return ""
}

set spares {}
set ties [dict create high {} low {}]
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [string match TIE* $master] } {
    set net [[output_iterm $inst] getNet]
    dict lappend ties [expr {[string match TIEHI* $master] ? "high" : "low"}] [list $net [inst_xy $inst]]
    continue
  }
  set spare 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        set spare 0
      }
    } elseif { [tie_kind $net] eq "" } {
      set spare 0
    }
  }
  if { $spare } {
    lappend spares $inst
  }
}
note "[llength $spares] free spares, [llength [dict get $ties high]] high and [llength [dict get $ties low]] low tie cells"

# Spare types that serve each function, with the pins that take the inputs
# and the constants on the others. A substitute costs 8 um of distance.
set serves {
  INV   { {INVx1 {A} {}} {INVx3 {A} {}} {XNOR2x1 {A} {B low}} }
  NAND2 { {NAND2x1 {A B} {}} {AOI21x1 {A1 A2} {B low}} {AOI22x1 {A1 A2} {B1 low B2 low}} }
  NOR2  { {NOR2x1 {A B} {}} {OAI21x1 {A1 A2} {B high}} {OAI22x1 {A1 A2} {B1 high B2 high}} }
  AOI21 { {AOI21x1 {A1 A2 B} {}} }
  OAI21 { {OAI21x1 {A1 A2 B} {}} }
  AOI22 { {AOI22x1 {A1 A2 B1 B2} {}} }
  DFF   { {DFFHQNx1 {D} {}} }
}
set substitute_cost [expr {8 * $dbu}]

proc take_spare { function target } {
  set best ""
  set best_cost 1e18
  set rank 0
  foreach option [dict get $::serves $function] {
    lassign $option type
    foreach inst $::spares {
      if { [string match ${type}_* [[$inst getMaster] getName]] } {
        set cost [expr {[distance [inst_xy $inst] $target] + $rank * $::substitute_cost}]
        if { $cost < $best_cost } {
          set best [list $inst $option]
          set best_cost $cost
        }
      }
    }
    incr rank
  }
  if { $best eq "" } {
    utl::error FLW 965 "eco: no free spare for $function"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares [lindex $best 0]]
  return $best
}

proc nearest_tie { kind target } {
  set best ""
  foreach tie [dict get $::ties $kind] {
    lassign $tie net place
    if { $best eq "" || [distance $place $target] < [distance [lindex $best 1] $target] } {
      set best $tie
    }
  }
  return [lindex $best 0]
}

# =============================================================================
# Inputs and anchors
# =============================================================================

set new_names [concat [dict keys $flop_of] [dict keys $gate_of]]

# An existing net for an input token, found before any pin moves
proc resolve { token } {
  if { [regexp {^qn:(.*)$} $token -> pattern] } {
    return [[output_iterm [find_one $pattern]] getNet]
  }
  if { [regexp {^pin:(.*)/([A-Z0-9]+)$} $token -> pattern pin] } {
    return [[[find_one $pattern] findITerm $pin] getNet]
  }
  if { [regexp {^net:(.*)$} $token -> name] } {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 966 "eco: no net $name"
    }
    return $net
  }
  utl::error FLW 967 "eco: cannot read input $token"
}

set existing [dict create]
dict for {name entry} $gate_of {
  foreach token [lindex $entry 1] {
    if { $token ni $new_names } {
      dict set existing $token [resolve $token]
    }
  }
}
foreach {pattern pin name} $rewires {
  set inst [find_one $pattern]
  dict set rewired $name [list $inst $pin [$inst findITerm $pin]]
}

proc driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [xy $iterm]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# =============================================================================
# Flops
# =============================================================================

set placed [dict create]
set clock_of [dict create]
foreach {name peers source} $flops {
  lassign [split $peers :] kind pattern
  if { $kind eq "gate" } {
    set leaves [gate_leaves $pattern]
  } else {
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if { [matches $pattern [$inst getName]] && [is_register $inst] } {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
  }
  set sinks {}
  dict for {leaf insts} $leaves {
    lappend sinks {*}$insts
  }
  set sx 0
  set sy 0
  foreach inst $sinks {
    lassign [inst_xy $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set target [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
  lassign [take_spare DFF $target] spare option
  dict set placed $name [list $spare $option]

  # Leaf of the nearest peer
  set best ""
  dict for {leaf insts} $leaves {
    foreach inst $insts {
      set gap [distance [inst_xy $inst] [inst_xy $spare]]
      if { $best eq "" || $gap < [lindex $best 1] } {
        set best [list $leaf $gap [$inst getName]]
      }
    }
  }
  dict set clock_of $name [lindex $best 0]
  note [format "flop %-14s %-28s %s, %s um from the peers' centre, clock %s beside %s" $name \
    [$spare getName] [[$spare getMaster] getName] [um [distance [inst_xy $spare] $target]] \
    [lindex $best 0] [plain [lindex $best 2]]]
}

# =============================================================================
# Gates
# =============================================================================

# Each round places the gate with the most known neighbours at their centre
proc anchors { name } {
  set points {}
  if { [dict exists $::gate_of $name] } {
    set inputs [lindex [dict get $::gate_of $name] 1]
  } else {
    set inputs [list [lindex [dict get $::flop_of $name] 1]]
  }
  foreach token $inputs {
    if { [dict exists $::placed $token] } {
      lappend points [inst_xy [lindex [dict get $::placed $token] 0]]
    } elseif { [dict exists $::existing $token] } {
      lappend points [driver_xy [dict get $::existing $token]]
    }
  }
  dict for {other entry} $::gate_of {
    if { $name in [lindex $entry 1] && [dict exists $::placed $other] } {
      lappend points [inst_xy [lindex [dict get $::placed $other] 0]]
    }
  }
  foreach {other peers source} $::flops {
    if { $source eq $name } {
      lappend points [inst_xy [lindex [dict get $::placed $other] 0]]
    }
  }
  if { [dict exists $::rewired $name] } {
    lappend points [xy [lindex [dict get $::rewired $name] 2]]
  }
  return $points
}

set waiting [dict keys $gate_of]
while { [llength $waiting] > 0 } {
  set best ""
  foreach name $waiting {
    set points [anchors $name]
    if { $best eq "" || [llength $points] > [llength [lindex $best 1]] } {
      set best [list $name $points]
    }
  }
  lassign $best name points
  if { [llength $points] == 0 } {
    utl::error FLW 968 "eco: no placed neighbour for $waiting"
  }
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set target [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  set function [lindex [dict get $gate_of $name] 0]
  lassign [take_spare $function $target] spare option
  dict set placed $name [list $spare $option]
  note [format "gate %-17s %-28s %-6s as %s, %s um from its %d neighbours' centre" $name [$spare getName] \
    $function [lindex $option 0] [um [distance [inst_xy $spare] $target]] [llength $points]]
  set waiting [lsearch -all -inline -not -exact $waiting $name]
}

# =============================================================================
# Connections
# =============================================================================

set touched [dict create]

proc touch { net } {
  dict set ::touched [$net getName] $net
}

proc attach { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

proc detach { iterm } {
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    touch $net
  }
}

# Output nets, named after the RTL registers for the flops
set net_of [dict create]
dict for {name entry} $placed {
  lassign $entry spare option
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      detach $iterm
    }
  }
  set net_name [expr {[dict exists $net_names $name] ? [dict get $net_names $name] : "occlusion_off_$name"}]
  set net [odb::dbNet_create $block $net_name]
  dict set net_of $name $net
  attach [output_iterm $spare] $net
}

proc input_net { token } {
  if { [dict exists $::net_of $token] } {
    return [dict get $::net_of $token]
  }
  return [dict get $::existing $token]
}

# Inputs, and constants from the nearest tie cells of the cluster
dict for {name entry} $placed {
  lassign $entry spare option
  lassign $option type pins constants
  if { [dict exists $gate_of $name] } {
    set inputs [lindex [dict get $gate_of $name] 1]
  } else {
    set inputs [list [lindex [dict get $flop_of $name] 1]]
    attach [$spare findITerm CLK] [$block findNet [dict get $clock_of $name]]
  }
  foreach pin $pins token $inputs {
    attach [$spare findITerm $pin] [input_net $token]
  }
  foreach {pin kind} $constants {
    attach [$spare findITerm $pin] [nearest_tie $kind [inst_xy $spare]]
  }
}

# Register pins onto the new logic
foreach {pattern pin name} $rewires {
  lassign [dict get $rewired $name] inst pin iterm
  detach $iterm
  attach $iterm [dict get $net_of $name]
  note "rewire [plain [$inst getName]]/$pin onto [[dict get $net_of $name] getName]"
}

# Every input of a used spare is now driven
dict for {name entry} $placed {
  lassign $entry spare option
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 969 "eco: [$spare getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
note "[dict size $placed] spares used, [dict size $touched] nets touched"

# The used spares, for the target checks
if { [info exists ::env(OMR_ECO_USED)] } {
  set file [open $::env(OMR_ECO_USED) w]
  dict for {name entry} $placed {
    puts $file [[lindex $entry 0] getName]
  }
  close $file
}

# A planning run stops here, on an unplaced or unrouted database
if { [info exists ::env(OMR_ECO_ROUTE)] && $::env(OMR_ECO_ROUTE) == 0 } {
  note "no route (OMR_ECO_ROUTE=0)"
  exit 0
}

# =============================================================================
# Guides of the touched nets
# =============================================================================

# These guides are those of flow/scripts/eco_hold.tcl, which stays as
# released, since it is an input of release 1.2's final stage.
# A touched net loses its wires. A net that had guides keeps them and gets
# a box from each of its pins to the nearest one, and a new net one box over
# its pins, so the router stays near the old path.
set grid_x [lsort -integer [[$block getGCellGrid] getGridX]]
set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set tech   [ord::get_db_tech]
set low_layers {}
foreach name {M1 M2 M3} {
  lappend low_layers [$tech findLayer $name]
}

proc guide_box { x0 y0 x1 y1 } {
  set g $::gcell
  return [odb::new_Rect [expr {(int(floor(double($x0) / $g)) - 1) * $g}] \
                        [expr {(int(floor(double($y0) / $g)) - 1) * $g}] \
                        [expr {(int(ceil(double($x1) / $g)) + 1) * $g}] \
                        [expr {(int(ceil(double($y1) / $g)) + 1) * $g}]]
}

proc add_guide { net rect layers } {
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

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

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  set guides [$net getGuides]
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [xy $iterm]
  }
  if { [llength $points] < 2 } {
    continue
  }
  if { [llength $guides] == 0 } {
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    add_guide $net [guide_box [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $low_layers
    continue
  }
  foreach point $points {
    lassign $point px py
    set best ""
    set best_gap 1e18
    foreach guide $guides {
      set box [$guide getBox]
      set qx [expr {min(max($px, [$box xMin]), [$box xMax])}]
      set qy [expr {min(max($py, [$box yMin]), [$box yMax])}]
      set gap [expr {abs($qx - $px) + abs($qy - $py)}]
      if { $gap < $best_gap } {
        set best [list $qx $qy [$guide getLayer]]
        set best_gap $gap
      }
    }
    lassign $best qx qy layer
    if { $best_gap > 0 } {
      add_guide $net [guide_box [expr {min($px, $qx)}] [expr {min($py, $qy)}] \
        [expr {max($px, $qx)}] [expr {max($py, $qy)}]] $low_layers
      add_guide $net [guide_box $qx $qy $qx $qy] [layers_up_to $layer]
    }
  }
}
note "$rerouted routed nets lose their wires"

# =============================================================================
# Route
# =============================================================================

# The router reads a net with a non-default rule at the default width. In
# run r23's first route, which kept every such net, it rerouted
# u_window_prev/capture_clock (a tree net with a rule) to within the LEF
# spacing of the wide clock trunk on M5, which sign-off's routing check
# flagged. As in the hold repair of the release flow, the tree's nets with
# a rule are therefore routed again whole, with their rule, and the trunk
# keeps its wires but loses its rule for the route, so that the router holds
# it to the LEF's spacing as sign-off does. It gets its rule back after.
set trunk_rules {}
set tree_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { [$net isSpecial] || $rule eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  if { [$rule getName] eq "omr_clock_trunk" } {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  } else {
    odb::dbWire_destroy [$net getWire]
    incr tree_nets
  }
}
note "[expr {[llength $trunk_rules] / 2}] clock trunk nets kept at the LEF's spacing, $tree_nets tree nets with a rule routed again"

set drc_report [need_env OMR_ECO_DRC]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 \
  -or_seed 1 -or_k 1
set violations [detailed_route_num_drvs]
note "$violations routing violations after the route"
if { $violations > 0 } {
  utl::error FLW 970 "eco: the route left $violations violations (see $drc_report)"
}
if { ![design_is_routed] } {
  utl::error FLW 971 "eco: the design has unrouted nets"
}

foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}

write_db [need_env OMR_ECO_OUT]
note "written to $::env(OMR_ECO_OUT)"
