# =============================================================================
# picture.tcl : layout and density pictures from a DEF
# =============================================================================

# The display controls need the viewer: the design is read here, and the
# same file is run again inside a hidden viewer.
if {![gui::enabled]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
  exit
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# PICTURE_PIXELS across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / $::env(PICTURE_PIXELS)}]
save_image -resolution $resolution $::env(PICTURE_PNG)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -resolution $resolution [file rootname $::env(PICTURE_PNG)]_density.png
