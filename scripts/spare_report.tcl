# =============================================================================
# spare_report.tcl -- spare cells of a database by type and cluster
# =============================================================================

# usage: OMR_DB=path.odb openroad -no_init -exit scripts/spare_report.tcl

read_db $::env(OMR_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# =============================================================================
# Cells
# =============================================================================

set clusters [dict create]
set types    [dict create]
set cells    0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  incr cells
  if { ![regexp {^(spare_x\d+y\d+)_} [$inst getName] -> cluster] } {
    continue
  }
  regsub {_ASAP7_75t_\w+$} [$master getName] "" type
  dict lappend clusters $cluster $inst
  dict incr types $type
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if { [dict size $clusters] == 0 } {
  puts "spare_report: FAIL, no spare cells in $::env(OMR_DB)"
  exit 1
}
set spares [tcl::mathop::+ {*}[dict values $types]]

puts "spare_report: $::env(OMR_DB)"
puts [format "spare_report: %d cells without fill and decap, %d without the %d spares (%.2f%%, %.1f um2)" \
  $cells [expr {$cells - $spares}] $spares [expr {100.0 * $spares / $cells}] $spare_area]
puts ""
puts [format "%-10s %6s" type count]
dict for {type count} [lsort -stride 2 -index 0 $types] {
  puts [format "%-10s %6d" $type $count]
}

# =============================================================================
# Clusters, with the registers nearest to each
# =============================================================================

set centres [dict create]
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set served [dict create]
set farthest [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [centre $inst] x y
  set best Inf
  dict for {cluster point} $centres {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1]) / $dbu}]
    if { $distance < $best } {
      set best $distance
      set nearest $cluster
    }
  }
  dict incr served $nearest
  if { ![dict exists $farthest $nearest] || [dict get $farthest $nearest] < $best } {
    dict set farthest $nearest $best
  }
}

puts ""
puts [format "%-12s %8s %8s %6s %10s %12s" cluster "x (um)" "y (um)" cells registers "farthest um"]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  lassign [dict get $centres $cluster] x y
  puts [format "%-12s %8.1f %8.1f %6d %10d %12.1f" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [llength [dict get $clusters $cluster]] \
    [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}] \
    [expr {[dict exists $farthest $cluster] ? [dict get $farthest $cluster] : 0.0}]]
}
