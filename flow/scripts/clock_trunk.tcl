# =============================================================================
# clock_trunk.tcl -- clock trunk to the register centroid, tree nets
# =============================================================================

# ORFS sources this hook inside a procedure. What post_cts.tcl needs is kept
# in the omr_clock namespace.
namespace eval omr_clock {
  variable sram_pins {}
  variable trunk     {}
  variable tap_net   {}
  variable tree_nets {}
}

set_wire_rc -clock -layer $::env(OMR_CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# =============================================================================
# Procedures
# =============================================================================

proc omr_clock::macro_boxes { margin } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
    }
  }
  return $boxes
}

proc omr_clock::blocked { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# Point at distance s along the trunk: up from the pin first, then across.
proc omr_clock::along { path s } {
  lassign $path x0 y0 x1 y1
  set rise [expr {abs($y1 - $y0)}]
  if { $s <= $rise } {
    return [list $x0 [expr {$y0 + ($y1 >= $y0 ? $s : -$s)}]]
  }
  set run [expr {$s - $rise}]
  return [list [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}] $y1]
}

# Output nets of the clock gates and of the test clock mux below a net, all
# the way down. Each needs its own tree.
proc omr_clock::logic_nets { net register_masters } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [dict exists $register_masters [$master getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend found [$output getNet]
        lappend found {*}[logic_nets [$output getNet] $register_masters]
      }
    }
  }
  return $found
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. They leave the clock net here and are joined to
# the register tree in post_cts.tcl.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend omr_clock::sram_pins $iterm
    $iterm disconnect
  }
}
puts "clock_trunk: [llength $omr_clock::sram_pins] SRAM clock pins taken off [$clock_net getName]"

# =============================================================================
# Tap point
# =============================================================================

# Centroid of the flops on clk, without the APB domain
source $::env(OMR_FLOW)/scripts/core_centroid.tcl
lassign [omr_core_centroid] centre_x centre_y count
set register_masters {}
foreach cell [concat [all_registers -clock clk -cells] [all_registers -clock pclk -cells]] {
  dict set register_masters [[[sta::sta_to_db_inst $cell] getMaster] getName] 1
}
set tap_x [ord::dbu_to_microns $centre_x]
set tap_y [ord::dbu_to_microns $centre_y]

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
puts [format "clock_trunk: pin at %.1f %.1f, tap at %.1f %.1f over %d flops" \
  $pin_x $pin_y $tap_x $tap_y $count]

# =============================================================================
# Trunk
# =============================================================================

# The pin sits at the mouth of a channel between window banks, so the trunk
# runs up the channel first. A buffer that would land on a macro moves on
# along the trunk.
set path    [list $pin_x $pin_y $tap_x $tap_y]
set length  [expr {abs($tap_y - $pin_y) + abs($tap_x - $pin_x)}]
set stages  [expr {max(1, int(ceil($length / $::env(OMR_TRUNK_SPACING))))}]
set boxes   [omr_clock::macro_boxes 1.5]

set spots {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set s [expr {$stage == 0 ? 2.0 : $length * $stage / $stages}]
  lassign [omr_clock::along $path $s] x y
  while { [omr_clock::blocked $x $y $boxes] && $s < $length } {
    set s [expr {min($length, $s + 1.0)}]
    lassign [omr_clock::along $path $s] x y
  }
  lappend spots [list $x $y]
}

set net $clock_net
set stage 0
foreach spot $spots {
  set name clk_trunk_$stage
  set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] \
    -buffer_cell $::env(OMR_TRUNK_BUFFER) -location $spot \
    -buffer_name $name -net_name ${name}_net]]
  set net [[$inst findITerm Y] getNet]

  $inst rename $name
  lappend omr_clock::trunk $inst
  puts [format "clock_trunk: %-12s at %6.1f %6.1f" $name {*}$spot]
  incr stage
}
set omr_clock::tap_net $net

# insert_buffer numbers the nets it makes, so the names are set once the
# trunk stands.
foreach inst $omr_clock::trunk {
  [[$inst findITerm Y] getNet] rename [$inst getName]_net_
}
foreach inst $omr_clock::trunk {
  [[$inst findITerm Y] getNet] rename [$inst getName]_net
}
if { [[$clock_port getNet] getName] ne "clk" } {
  [$clock_port getNet] rename clk
}

# Double width and spacing on the trunk, and no resizing. The tap net is the
# root of the tree and gets the tree builder's own rule.
#
# The width is doubled on M5 to M7 only. With clock nets held to M4 and
# above, the router tapers a wide M4 trunk wire to the default width at each
# trunk buffer pin, and the step breaks the rectangle-only rule of M4. Run
# r09 kept six such markers on clk_trunk_0_net and clk_trunk_1_net from its
# fourth iteration on.
create_ndr -name omr_clock_trunk -width {M5:M7 *2} -spacing *2
set trunk_rule [$block findNonDefaultRule omr_clock_trunk]
$clock_net setNonDefaultRule $trunk_rule
foreach inst [lrange $omr_clock::trunk 0 end-1] {
  [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
}
# global_connect skips a cell marked dont_touch (ODB-0383), which left the
# trunk buffers' supply pins on no net in run r05, so they are connected
# before they are marked.
global_connect
foreach inst $omr_clock::trunk {
  foreach supply {VDD VSS} {
    if { [[$inst findITerm $supply] getNet] eq "NULL" } {
      utl::error FLW 932 "clock_trunk: [$inst getName]/$supply is on no net"
    }
  }
  set_dont_touch [get_cells [$inst getName]]
}

# =============================================================================
# Tree arguments
# =============================================================================

# Every net behind a clock gate or the test clock mux is listed, because the
# tree builder leaves an unlisted one unbuffered. cts.tcl reads CTS_ARGS
# after this hook, so the list goes there.
set omr_clock::tree_nets [concat [list $omr_clock::tap_net] \
  [omr_clock::logic_nets $omr_clock::tap_net $register_masters]]
set net_names {}
foreach net $omr_clock::tree_nets {
  lappend net_names [$net getName]
}

# With clk at its port, the tree builder finds no clock path that starts on
# the tap net and skips its latency balance (CTS-0179), so for this stage
# clk starts at the tap point. pclk stays at its port, because a clock on
# the test clock mux would stop clk there. post_cts.tcl reads the SDC again.
set tap_driver [$omr_clock::tap_net getFirstOutput]
create_clock -name clk -period [get_property [get_clocks clk] period] \
  [sta::find_pin [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]]

# The tree builder splits -clk_nets at spaces and looks each name up as it
# stands in the database, escapes included.
set cts_args [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $net_names " "]]
append_env_var cts_args CTS_BUF_LIST -buf_list 1
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
set ::env(CTS_ARGS) $cts_args
puts "clock_trunk: [llength $net_names] tree nets, $cts_args"
