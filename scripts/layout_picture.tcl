# =============================================================================
# layout_picture.tcl -- render a database to a PNG for the records
# =============================================================================

# usage: OMR_DB=... OMR_PNG=... OMR_VIEW=placement|routing openroad -no_init -exit scripts/layout_picture.tcl
# The image is drawn by the GUI's renderer in an offscreen session
# (QT_QPA_PLATFORM=offscreen), so no display is needed.

read_db $::env(OMR_DB)

set view  [expr {[info exists ::env(OMR_VIEW)] ? $::env(OMR_VIEW) : "placement"}]
set image [file normalize $::env(OMR_PNG)]
set inner [file normalize [file join [file dirname $image] picture_view.tcl]]

set channel [open $inner w]
puts $channel "gui::fit"
puts $channel "gui::set_display_controls {*} visible false"
puts $channel "gui::set_display_controls {Layers/*} visible true"
puts $channel "gui::set_display_controls {Instances/*} visible true"
puts $channel "gui::set_display_controls {Misc/Scale bar} visible true"
if { $view eq "placement" } {
  puts $channel "gui::set_display_controls {Shape Types/Routing/*} visible false"
} else {
  puts $channel "gui::set_display_controls {Nets/*} visible true"
  puts $channel "gui::set_display_controls {Shape Types/*} visible true"
  puts $channel "gui::set_display_controls {Nets/Power} visible false"
  puts $channel "gui::set_display_controls {Nets/Ground} visible false"
}
# Spare cells stand out in the first highlight colour
if { [info exists ::env(OMR_HIGHLIGHT)] && $::env(OMR_HIGHLIGHT) ne "" } {
  puts $channel "select -type Inst -name {$::env(OMR_HIGHLIGHT)} -highlight 0"
}
# Cells listed in a file (one name a line) in the first colour, and nets in
# the second, such as the cells and wires of a metal-only change
if { [info exists ::env(OMR_HIGHLIGHT_LIST)] && $::env(OMR_HIGHLIGHT_LIST) ne "" } {
  set list [open $::env(OMR_HIGHLIGHT_LIST)]
  foreach name [split [string trim [read $list]] "\n"] {
    puts $channel "select -type Inst -name {$name} -highlight 0"
  }
  close $list
}
if { [info exists ::env(OMR_HIGHLIGHT_NETS)] && $::env(OMR_HIGHLIGHT_NETS) ne "" } {
  puts $channel "select -type Net -name {$::env(OMR_HIGHLIGHT_NETS)} -highlight 1"
}
# Cells are drawn only at about 0.2 um a pixel or finer.
set block [ord::get_db_block]
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 900.0}]
puts $channel "save_image -resolution $resolution $image"
close $channel

gui::show "source $inner" false
file delete $inner
if { ![file exists $image] } {
  puts "layout_picture: FAIL, no image written"
  exit 1
}
puts "layout_picture: $image"
