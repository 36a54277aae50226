# =============================================================================
# clock_report.tcl -- clock tree figures at one corner and mode
# =============================================================================

# =============================================================================
# Limits
# =============================================================================

set limits {
  insertion_ps        350
  skew_ps              80
  gate_imbalance_ps    25
  port_offset_ps       30
  sram_lead_min_ps     25
  sram_lead_max_ps     75
}

set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "clock_report: FAIL $message"
}

proc figure { name value } {
  puts [format "FIGURE %s %.1f" $name $value]
}

source [file join [file dirname [file normalize [info script]]] clock_common.tcl]

# Late, early and mid arrival of the rising clock at a pin, in ps
proc arrivals { pin } {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early]
       || abs($late) > 1e6 || abs($early) > 1e6 } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $late $early [expr {($late + $early) / 2.0}]]
}

# The clock gate above a register, through clock buffers and inverters; ""
# where none is.
proc gate_above { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc report { } {
  global limits

  # ===========================================================================
  # Design at one corner
  # ===========================================================================

  set corner [need_env OMR_CORNER]
  set libraries [need_env [string toupper $corner]_LIB_FILES]
  set sdc [need_env OMR_SDC]
  set mode [expr {[info exists ::env(OMR_MODE)] && $::env(OMR_MODE) ne ""
                  ? $::env(OMR_MODE) : [regsub {^omr_} [file rootname [file tail $sdc]] ""]}]
  set suffix ${mode}_$corner

  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  read_db [need_env OMR_DB]

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  if { [info exists ::env(OMR_SPEF)] && $::env(OMR_SPEF) ne "" } {
    read_spef -corner $corner $::env(OMR_SPEF)
  } else {
    source [need_env PLATFORM_DIR]/setRC.tcl
    set_wire_rc -clock -layer [need_env OMR_CLOCK_WIRE_LAYER]
    estimate_parasitics -placement
  }

  # ===========================================================================
  # Registers by clock
  # ===========================================================================

  set clocks {}
  set tied 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      incr tied
      continue
    }
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [llength $names] != 1 } {
      error "[get_full_name $pin] is clocked by [llength $names] clocks ($names): load a mode SDC"
    }
    if { [string match DFFL* [[$inst getMaster] getName]] } {
      error "[get_full_name $pin] is a falling-edge register"
    }
    lassign [arrivals $pin] late early mid
    dict set clocks [lindex $names 0] [$inst getName] \
      [list late $late mid $mid gate [gate_above $iterm]]
  }
  if { ![dict exists $clocks clk] } {
    error "no register on clk"
  }
  puts "clock_report: $tied register clock pins tied to a constant (spare flops) left out"

  set means {}
  dict for {clock registers} $clocks {
    set mids {}
    dict for {name register} $registers {
      lappend mids [dict get $register mid]
    }
    dict set means $clock [mean $mids]
    puts [format "clock_report: %-5s %5d registers, mean arrival %.1f ps" \
      $clock [dict size $registers] [dict get $means $clock]]
  }

  # ===========================================================================
  # Insertion delay and skew over the flops on clk
  # ===========================================================================

  set lates {}
  set mids {}
  dict for {name register} [dict get $clocks clk] {
    lappend lates [dict get $register late]
    lappend mids [dict get $register mid]
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  figure clock_insertion_ps_$suffix $insertion
  figure clock_skew_ps_$suffix $skew
  if { $insertion > [dict get $limits insertion_ps] } {
    fail [format "insertion delay %.1f ps over %d" $insertion [dict get $limits insertion_ps]]
  }
  if { $skew > [dict get $limits skew_ps] } {
    fail [format "skew %.1f ps over %d" $skew [dict get $limits skew_ps]]
  }

  # ===========================================================================
  # Clock gates against the free flops of their clock
  # ===========================================================================

  set worst_gate 0.0
  set gate_count 0
  dict for {clock registers} $clocks {
    set free {}
    set gated {}
    dict for {name register} $registers {
      set gate [dict get $register gate]
      if { $gate eq "" } {
        lappend free [dict get $register mid]
      } else {
        dict lappend gated [$gate getName] [dict get $register mid]
      }
    }
    if { [dict size $gated] > 0 && [llength $free] == 0 } {
      error "$clock has clock gates but no free flop"
    }
    dict for {gate times} $gated {
      set offset [expr {[mean $times] - [mean $free]}]
      incr gate_count
      if { abs($offset) > abs($worst_gate) } {
        set worst_gate $offset
      }
      if { abs($offset) > [dict get $limits gate_imbalance_ps] } {
        fail [format "clock gate %s (%s, %d flops) %+.1f ps from the free flops" \
          $gate $clock [llength $times] $offset]
      }
    }
  }
  if { $gate_count == 0 } {
    error "no clock gate found"
  }
  puts "clock_report: $gate_count clock gates"
  figure clock_gate_imbalance_ps_$suffix [expr {abs($worst_gate)}]

  # ===========================================================================
  # Port registers against the mean arrival of their clock
  # ===========================================================================

  # A port counts where the SDC gives it a clock. Its registers are the first
  # ones its paths reach, through enabled arcs only, so that case analysis
  # holds.
  set port_registers {}
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] 1
    }
  }
  foreach port [all_inputs] {
    if { [dict exists $clock_sources [get_full_name $port]] } {
      continue
    }
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    set clocked 0
    foreach end $ends {
      if { [get_property $end startpoint_clock] ne "" } {
        set clocked 1
      }
    }
    if { !$clocked } {
      continue
    }
    foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
      if { [get_property $pin is_port] } {
        continue
      }
      dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    set clocked 0
    foreach end $ends {
      if { [get_property $end endpoint_clock] ne "" } {
        set clocked 1
      }
    }
    if { !$clocked } {
      continue
    }
    foreach pin [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
      if { [get_property $pin is_port] } {
        continue
      }
      dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }

  set worst_port 0.0
  set port_count 0
  dict for {clock registers} $clocks {
    dict for {name register} $registers {
      if { ![dict exists $port_registers $name] } {
        continue
      }
      incr port_count
      set offset [expr {[dict get $register mid] - [dict get $means $clock]}]
      if { abs($offset) > abs($worst_port) } {
        set worst_port $offset
      }
      if { abs($offset) > [dict get $limits port_offset_ps] } {
        fail [format "port register %s (%s) %+.1f ps from the mean" $name $clock $offset]
      }
    }
  }
  if { $port_count == 0 } {
    error "no port register found"
  }
  puts "clock_report: $port_count port registers"
  figure clock_port_offset_ps_$suffix [expr {abs($worst_port)}]

  # ===========================================================================
  # SRAM clock pins ahead of the flops on clk
  # ===========================================================================

  # Every clock pin of every macro, connected or not
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } {
        dict set sram_pins [get_full_name $pin] $pin
      }
    }
  }
  if { [dict size $sram_pins] == 0 } {
    error "no SRAM clock pin found"
  }
  set leads {}
  dict for {name pin} $sram_pins {
    if { [llength [get_property $pin clocks]] == 0 } {
      error "SRAM clock pin $name has no clock"
    }
    lassign [arrivals $pin] late early mid
    set lead [expr {[dict get $means clk] - $mid}]
    lappend leads $lead
    puts [format "clock_report: %-40s %6.1f ps ahead" [get_full_name $pin] $lead]
    if { $lead < [dict get $limits sram_lead_min_ps] || $lead > [dict get $limits sram_lead_max_ps] } {
      fail [format "SRAM clock pin %s %.1f ps ahead, outside %d to %d" [get_full_name $pin] $lead \
        [dict get $limits sram_lead_min_ps] [dict get $limits sram_lead_max_ps]]
    }
  }
  figure clock_sram_lead_min_ps_$suffix [tcl::mathfunc::min {*}$leads]
  figure clock_sram_lead_max_ps_$suffix [tcl::mathfunc::max {*}$leads]
}

# =============================================================================
# Verdict
# =============================================================================

if { [catch { report } message] } {
  puts "clock_report: ERROR $message"
  exit 2
}
if { [llength $failures] > 0 } {
  puts "clock_report: [llength $failures] misses"
  exit 1
}
puts "clock_report: all targets met"
exit 0
