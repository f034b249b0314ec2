# =============================================================================
# reset_sync_open.tcl : core reset synchronizer without its reset
# =============================================================================

# Sourced by the reset check's netlist step, which defines drop_reset.
# The synchronizer then releases the core two clocks into the reset, and
# the core is never cleared.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core_reset.stage[12]*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    drop_reset $inst
  }
}
