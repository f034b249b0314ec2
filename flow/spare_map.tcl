# =============================================================================
# spare_map.tcl : picture of the spare groups over the routed block
# =============================================================================

# The design is read here, and the same file is run again inside a hidden
# viewer, as in picture.tcl.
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

# spare cells in the first highlight colour, revision ties in the second
select -type Inst -name {g_spare*} -highlight 0
select -type Inst -name {u_regs.u_revision.*} -highlight 1
gui::fit

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / $::env(PICTURE_PIXELS)}]
save_image -resolution $resolution $::env(PICTURE_PNG)
