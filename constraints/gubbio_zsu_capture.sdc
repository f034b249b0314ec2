# ===========================================================================
# gubbio_zsu_capture.sdc : scan capture mode constraints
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

# In capture the chains are closed and the reset synchronizers bypassed,
# so both resets act on the flip-flops directly, timed as tester inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/gubbio_zsu_test.sdc
