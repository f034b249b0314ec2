# =============================================================================
# metal_map.tcl : picture of a metal revision's changed nets
# =============================================================================

# The design is read here, and the same file is run again inside a hidden
# viewer, as in picture.tcl. The changed nets of PICTURE_NETS are drawn in
# the first highlight colour over the cells, in the part of the block
# that PICTURE_AREA gives (x0 y0 x1 y1 in um). Names with brackets are
# left out, as the viewer's selection reads them as patterns.
if {![gui::enabled]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
  exit
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

set channel [open $::env(PICTURE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set drawn 0
foreach name $names {
  if {[string first "\[" $name] >= 0} continue
  select -type Net -name $name -highlight 0
  incr drawn
}
puts "metal map: $drawn of [llength $names] changed nets drawn"

gui::zoom_to {*}$::env(PICTURE_AREA)
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
set resolution [expr {($x1 - $x0) / double($::env(PICTURE_PIXELS))}]
save_image -resolution $resolution -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
