# =============================================================================
# clock_leg.tcl -- the test clock mux leg in the shift mode, at one corner
# =============================================================================
#
# Prints, in the shift mode, the late clock arrival at each buffer output of
# the mux's clk leg, from the port to the mux output, and the offset of each
# APB group (the free flops and the flops of each clock gate) from the mean
# arrival of the core's free flops.
#
# usage, through the flow's run target so that the platform is loaded:
#   OMR_DB=db OMR_CORNER=slow|fast OMR_PARASITICS=spef|placement|global_routing
#   [OMR_SPEF=file] make -C $FLOW_HOME DESIGN_CONFIG=... run \
#     RUN_SCRIPT=$PWD/scripts/clock_leg.tcl
# The database must hold the tree (the stage's or a later database). With
# placement or global_routing the wires are estimated as in the tree stage,
# clock nets on OMR_CLOCK_WIRE_LAYER.

source [file join [file dirname [file normalize [info script]]] clock_common.tcl]

proc late { pin } {
  set time [get_property $pin arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Instances up the clock path from a pin, through buffers, inverters, clock
# gates (CLK) and the test clock mux (its clk leg, B1), to the port
proc path_up { iterm } {
  set names {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend names [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [$inst getName] eq "u_apb_clock_mux/u_mux" } {
      set net [[$inst findITerm B1] getNet]
    } elseif { [$inst findITerm A] ne "NULL" } {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock path through [$inst getName] ($master) not followed"
    }
  }
  return $names
}

proc report { } {
  set corner [need_env OMR_CORNER]
  set parasitics [need_env OMR_PARASITICS]
  define_corners $corner
  foreach library [need_env [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $library
  }
  read_db [need_env OMR_DB]
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/../constraints/omr_shift.sdc
  set_propagated_clock [all_clocks]
  switch -- $parasitics {
    spef {
      read_spef -corner $corner [need_env OMR_SPEF]
    }
    placement - global_routing {
      source [need_env PLATFORM_DIR]/setRC.tcl
      set_wire_rc -clock -layer [need_env OMR_CLOCK_WIRE_LAYER]
      estimate_parasitics -$parasitics
    }
    default {
      error "OMR_PARASITICS is spef, placement or global_routing, not $parasitics"
    }
  }
  set block [ord::get_db_block]
  set mux [$block findInst u_apb_clock_mux/u_mux]
  if { $mux eq "NULL" } {
    error "no test clock mux u_apb_clock_mux/u_mux"
  }

  # APB flops by group, the core's free flops
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    # A spare flop's clock is tied low and joins no tree
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      continue
    }
    set path [path_up $iterm]
    set gate ""
    foreach name $path {
      if { [string match ICG* [[[$block findInst $name] getMaster] getName]] } {
        set gate $name
        break
      }
    }
    set side [expr {[lsearch -exact $path u_apb_clock_mux/u_mux] >= 0 ? "apb" : "core"}]
    dict lappend groups $side:[expr {$gate eq "" ? "free" : $gate}] [late $pin]
  }
  if { ![dict exists $groups core:free] } {
    error "no free flop on the core's tree"
  }
  set reference [mean [dict get $groups core:free]]
  puts [format "clock_leg: %s %s, core free flops %d, mean %.1f ps" \
    $corner $parasitics [llength [dict get $groups core:free]] $reference]
  set apb 0
  dict for {group times} $groups {
    if { [string match apb:* $group] } {
      incr apb
      puts [format "clock_leg: %-56s %4d flops %+7.1f ps" $group [llength $times] \
        [expr {[mean $times] - $reference}]]
    }
  }
  if { $apb == 0 } {
    error "no APB flop behind the test clock mux"
  }

  # The leg, from the port down to the mux output
  set leg [lreverse [path_up [$mux findITerm B1]]]
  lappend leg u_apb_clock_mux/u_mux
  foreach name $leg {
    set inst [$block findInst $name]
    set output [$inst findITerm Y]
    lassign [$inst getLocation] x y
    puts [format "clock_leg: %-32s %-22s at %6.1f %6.1f um, output %7.1f ps" $name \
      [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [late [sta::find_pin $name/Y]]]
  }
}

if { [catch { report } message] } {
  puts "clock_leg: ERROR $message"
  exit 2
}
exit 0
