# =============================================================================
# check_chains.tcl -- trace and judge the scan chains of a database
# =============================================================================
#
# usage: OMR_DB=path.odb openroad -exit scripts/check_chains.tcl

read_db $::env(OMR_DB)

set block    [ord::get_db_block]
set failures {}

# The omr_sync first stages. The pipeline registers named stage1_* must not
# match.
set first_stage_pattern {(^|[./])stage1(\[\d+\])*(\$.*)?$}

proc fail { message } {
  global failures
  lappend failures $message
  puts "check_chains: $message"
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Driver of a net: a port, an instance output, or nothing
proc driver_of { net } {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers [list pin $iterm]
    }
  }
  if { [llength $drivers] != 1 } {
    return [list none [llength $drivers]]
  }
  return [lindex $drivers 0]
}

# Cells a chain may pass through on its way between flops: buffers, hold
# buffers and inverters, each with one input pin A
proc pass_through { master_name } {
  if { [regexp {^(BUF|HB\d|CKBUF)} $master_name] } {
    return buffer
  }
  if { [regexp {^(INV|CKINV)} $master_name] } {
    return inverter
  }
  return ""
}

# Follow a net back through buffers and inverters. Returns {kind object
# inversions cells}: kind is port, flop or a reason the trace stopped.
proc trace_back { net } {
  set inversions 0
  set cells 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    if { $net == "NULL" } {
      return [list open NULL $inversions $cells]
    }
    lassign [driver_of $net] kind object
    if { $kind eq "none" } {
      return [list "$object drivers on net [$net getName]" NULL $inversions $cells]
    }
    if { $kind eq "port" } {
      return [list port $object $inversions $cells]
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$object getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "QN" } {
      return [list flop $inst $inversions $cells]
    }
    set role [pass_through $master]
    if { $role eq "" } {
      return [list "[plain_name $inst] ($master) drives net [$net getName]" $inst $inversions $cells]
    }
    if { $role eq "inverter" } {
      incr inversions
    }
    incr cells
    set net [[$inst findITerm A] getNet]
  }
  return [list "no driver within 1000 cells" NULL $inversions $cells]
}

# =============================================================================
# Ports and flops
# =============================================================================

set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set scan_out_count 0
while { [$block findBTerm "scan_out\[$scan_out_count\]"] != "NULL" } {
  incr scan_out_count
}
if { $chain_count == 0 || $chain_count != $scan_out_count } {
  fail "$chain_count scan_in ports and $scan_out_count scan_out ports"
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  fail "no SDFH scan flops in the database"
}

set first_stages 0
foreach inst $flops {
  if { [regexp $first_stage_pattern [plain_name $inst]] } {
    incr first_stages
  }
}
if { $first_stages == 0 } {
  fail "no synchronizer first stage matches the name pattern, so chain ends cannot be judged"
}

# =============================================================================
# Chains, traced from scan_out back to scan_in
# =============================================================================

array set chain_of {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net      [$out_port getNet]
  set order    {}
  set inverted 0
  set between  0
  set broken   ""

  while { 1 } {
    lassign [trace_back $net] kind object inversions cells
    incr inverted $inversions
    incr between $cells
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_in\[$chain\]" } {
        set broken "reaches port [$object getName]"
      }
      break
    }
    if { $kind ne "flop" } {
      set where [expr {[llength $order] > 0 ? "SI of [plain_name [lindex $order end]]" : "scan_out"}]
      set broken "$where: $kind"
      break
    }
    if { [info exists chain_of($object)] } {
      set broken "reaches [plain_name $object] a second time"
      break
    }
    set chain_of($object) [list $chain [llength $order]]
    lappend order $object
    set net [[$object findITerm SI] getNet]
  }

  set length [llength $order]
  lappend lengths $length
  if { $broken ne "" } {
    fail "chain $chain broken after $length flops from scan_out, $broken"
    continue
  }
  if { $length == 0 } {
    fail "chain $chain holds no flop"
    continue
  }

  # Positions count from scan_in
  set order [lreverse $order]
  for {set position 0} {$position < $length} {incr position} {
    set chain_of([lindex $order $position]) [list $chain $position]
  }

  set last [lindex $order end]
  if { [regexp $first_stage_pattern [plain_name $last]] } {
    fail "chain $chain ends on the synchronizer first stage [plain_name $last]"
  }
  puts [format "check_chains: chain %d  length %5d  buffers and inverters %3d (%d inverting)  first %s  last %s" \
    $chain $length $between $inverted [plain_name [lindex $order 0]] [plain_name $last]]
}

# =============================================================================
# Coverage, balance and records
# =============================================================================

set outside 0
set misrecorded 0
foreach inst $flops {
  if { ![info exists chain_of($inst)] } {
    incr outside
    if { $outside <= 10 } {
      fail "[plain_name $inst] is in no chain"
    }
    continue
  }
  lassign $chain_of($inst) chain position
  set recorded_chain    [odb::dbIntProperty_find $inst scan_chain]
  set recorded_position [odb::dbIntProperty_find $inst scan_position]
  if { $recorded_chain == "NULL" || $recorded_position == "NULL"
       || [$recorded_chain getValue] != $chain || [$recorded_position getValue] != $position } {
    incr misrecorded
    if { $misrecorded <= 10 } {
      fail "[plain_name $inst] traced at chain $chain position $position, not as recorded"
    }
  }
}
if { $outside > 10 } {
  fail "[expr {$outside - 10}] more flops in no chain"
}
if { $misrecorded > 10 } {
  fail "[expr {$misrecorded - 10}] more flops not as recorded"
}

if { [llength $lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if { $longest - $shortest > 1 } {
    fail "chain lengths $shortest to $longest differ by more than one"
  }
}

# Every scan enable comes from the scan_en port, uninverted. Nets are traced
# once each, because the enable tree fans out to every flop.
set enable_port [$block findBTerm scan_en]
set bad_enables 0
array set enable_source {}
foreach inst $flops {
  set net [[$inst findITerm SE] getNet]
  if { ![info exists enable_source($net)] } {
    set enable_source($net) [trace_back $net]
  }
  lassign $enable_source($net) kind object inversions
  if { $kind ne "port" || $enable_port == "NULL" || $object ne $enable_port || $inversions % 2 } {
    incr bad_enables
    if { $bad_enables <= 10 } {
      fail "SE of [plain_name $inst] is not driven by scan_en"
    }
  }
}
if { $bad_enables > 10 } {
  fail "[expr {$bad_enables - 10}] more scan enables not driven by scan_en"
}

# Clocked flops without scan: the reset synchronizers, and the spare flops
# that a metal-only change connected. Their inputs and outputs are not
# tested by scan.
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match *DFF* [$master getName]] || [string match SDFH* [$master getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  set tied 0
  foreach iterm [[$clock getNet] getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  if { !$tied } {
    lappend unscanned "[plain_name $inst] ([$master getName])"
  }
}
puts "check_chains: [llength $unscanned] clocked flops off the chains, untested by scan: [join $unscanned {, }]"

# =============================================================================
# Verdict
# =============================================================================

puts "check_chains: [llength $flops] scan flops, lengths $lengths, $first_stages first stages, in $::env(OMR_DB)"
if { [llength $failures] > 0 } {
  set count [llength $failures]
  puts "check_chains: FAIL, $count [expr {$count == 1 ? "finding" : "findings"}]"
  exit 1
}
puts "check_chains: PASS"
