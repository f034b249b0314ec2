# =============================================================================
# spares_gathered.tcl : every spare group moved to the core's lower left
# =============================================================================

# Deliberate bad input for the floorplan check, whose spare distance must
# then fail
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "g_spare*" [$inst getName]]} {
    $inst setLocation [$core xMin] [$core yMin]
  }
}
