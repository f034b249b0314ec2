# ===========================================================================
# gubbio_zsu_shift.sdc : scan shift mode constraints
# ===========================================================================

# The set is found beside this file, or under the project root where the
# flow has copied this file alone.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/gubbio_zsu_common.sdc]} {
    set constraints_dir constraints
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In shift the chains are open, every clock gate is held on through SCE,
# the SRAM chip selects are held inactive and the reset synchronizers are
# bypassed. Both controls stay high through the whole shift, and the edges
# of scan_en are timed in capture mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/gubbio_zsu_test.sdc
