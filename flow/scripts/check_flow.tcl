# =============================================================================
# check_flow.tcl -- constraint, macro and supply checks on a placed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OMR_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "check_flow: $message"
}

# =============================================================================
# Constraints
# =============================================================================

# Read the source SDC afresh, so that a pattern matching nothing shows up
# as the warning that the canonical copy no longer carries.
tee -quiet -variable sdc_messages [list read_sdc $::env(OMR_SDC)]
foreach line [split $sdc_messages "\n"] {
  if { [regexp -nocase {not found|no match|STA-[0-9]+} $line] } {
    fail "constraint: [string trim $line]"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

tee -quiet -variable setup_messages { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup_messages "\n"] {
  if { [string trim $line] ne "" } {
    fail "timing setup: [string trim $line]"
  }
}

# A spare flop's clock pin is tied, so it holds a constant and takes no
# clock. Any other register clock pin without a clock fails.
foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  foreach name [lrange $finding 1 end] {
    if { [sta::pin_sim_logic_value [get_pins $name]] ni {0 1} } {
      fail "timing setup: no clock at $name"
    }
  }
}

# =============================================================================
# Macros
# =============================================================================

set die    [$block getDieArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    fail "macro $name: status [$inst getPlacementStatus]"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fail "macro $name: orientation [$inst getOrient] is not upright"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name: outside the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macro $name: off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

# The stock flow connects the supplies of buffers added after the floorplan
# only in its final report, so apply the stored connection rules first. A
# pin that no rule reaches stays open and fails below.
global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $kind } {
      incr open_pins
      if { $open_pins <= 20 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on a $kind net"
      }
    }
  }
}
if { $open_pins > 20 } {
  fail "[expr {$open_pins - 20}] more supply pins not on a supply net"
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail "grid [$net getName]: $message"
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================

puts "check_flow: [llength $macros] macros, [llength $failures] failures in $::env(OMR_DB)"
if { [llength $failures] > 0 } {
  puts "check_flow: FAIL"
  exit 1
}
puts "check_flow: PASS"
