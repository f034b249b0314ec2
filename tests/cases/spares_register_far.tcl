# =============================================================================
# spares_register_far.tcl : the register block's group moved away
# =============================================================================

# Deliberate bad input for the floorplan check: the last spare group, which
# stands beside the register block, goes to the core's upper right, so
# that the register block groups check must fail
set block [ord::get_db_block]
set core [$block getCoreArea]
set last [expr {[setting SPARE_GROUPS] - 1}]
foreach inst [$block getInsts] {
  if {[regexp {^g_spare\\?\[([0-9]+)\\?\]\.u_group\.} [$inst getName] -> group] && $group == $last} {
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
  }
}
