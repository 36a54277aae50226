# =============================================================================
# write_sdf.tcl -- SDF of an omr netlist at the slow corner
# =============================================================================
#
# usage: OMR_NETLIST=omr.v OMR_SDF=omr.sdf [OMR_SPEF=omr.spef] sta -no_init -exit write_sdf.tcl

set netlist $::env(OMR_NETLIST)
set sdf     $::env(OMR_SDF)
set spef    ""
if { [info exists ::env(OMR_SPEF)] } {
  set spef $::env(OMR_SPEF)
}

# =============================================================================
# Libraries
# =============================================================================

# The flow's slow corner, SS at every Vt it maps to, and the macros' typical
# views, which are all the kit has for them.
if { [info exists ::env(SLOW_LIB_FILES)] } {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
    lappend libraries $lib_dir/$macro.lib
  }
}

foreach library $libraries {
  read_liberty $library
}

# =============================================================================
# Design
# =============================================================================

read_verilog $netlist
if { ![link_design omr] } {
  puts "write_sdf: FAIL $netlist does not link"
  exit 1
}

set instances 0
set unmapped 0
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  incr instances
  if { [$inst liberty_cell] == "NULL" } {
    incr unmapped
    puts "write_sdf: FAIL [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
}
if { $unmapped > 0 } {
  exit 1
}
puts "write_sdf: $netlist links with $instances leaf instances"

# The ports take no drive or load, as the bench drives them. Before clock
# tree synthesis clk reaches some 2,700 flop pins straight from its port, and
# the flow's BUFx2 drive would put 3 ns into every one of them.

# Asynchronous preset and clear arcs are left out of timing by default, and
# their delays would be written as zero, presetn to the reset synchronizer
# among them.
sta::set_preset_clr_arcs_enabled 1

# =============================================================================
# Parasitics
# =============================================================================

if { $spef != "" } {
  read_spef $spef
  report_parasitic_annotation
  puts "write_sdf: wire delays from $spef"
} else {
  puts "write_sdf: no SPEF, so the SDF holds cell delays only (pin loads, no wires)"
}

# =============================================================================
# SDF
# =============================================================================

write_sdf -divider / -digits 2 -no_timestamp -no_version $sdf
puts "write_sdf: wrote $sdf"
