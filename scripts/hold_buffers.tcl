# =============================================================================
# hold_buffers.tcl -- hold repair buffers of a database by class
# =============================================================================
#
# usage: OMR_DB=path.odb openroad -exit scripts/hold_buffers.tcl
#
# A repair buffer is one that the tree, global-route or routed-database
# repair added (instance name hold<N>). Each belongs to the class of the
# chain of repair buffers it sits in: port input when the chain starts at
# a port, else scan input when its loads are scan inputs (SI) only, else
# functional.

read_db $::env(OMR_DB)
set block [ord::get_db_block]

proc is_repair { inst } {
  return [regexp {(^|/)hold\d+$} [string map {\\ ""} [$inst getName]]]
}

# Loads at the far end of a chain of repair buffers
proc far_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repair $inst] } {
      lappend loads {*}[far_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

# Start of a chain of repair buffers: port or pin
proc chain_source { inst } {
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return open
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return open
    }
    set inst [$driver getInst]
    if { ![is_repair $inst] } {
      return pin
    }
  }
}

# =============================================================================
# Count
# =============================================================================

set counts {port_input 0 scan_input 0 functional 0}
set total 0
foreach inst [$block getInsts] {
  if { ![is_repair $inst] } {
    continue
  }
  if { [$inst findITerm A] == "NULL" || [$inst findITerm Y] == "NULL" } {
    error "hold_buffers: [$inst getName] ([[$inst getMaster] getName]) has no A or Y pin"
  }
  incr total
  if { [chain_source $inst] eq "port" } {
    dict incr counts port_input
    continue
  }
  set scan_only 1
  set loads [far_loads [[$inst findITerm Y] getNet]]
  if { [llength $loads] == 0 } {
    error "hold_buffers: [$inst getName] drives no load"
  }
  foreach load $loads {
    if { $load eq "port" || [[$load getMTerm] getName] ne "SI" } {
      set scan_only 0
    }
  }
  dict incr counts [expr {$scan_only ? "scan_input" : "functional"}]
}

set cells [llength [$block getInsts]]
set spares [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts [format "hold_buffers: %d repair buffers in %d instances, %d without the %d spares" \
  $total $cells [expr {$cells - $spares}] $spares]
dict for {class count} $counts {
  puts [format "hold_buffers: %-10s %6d" $class $count]
}
