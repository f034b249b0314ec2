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

# scan_en is left free, so this mode times the functional paths, the shift
# paths, and scan_en itself at every scan flip-flop, clock gate (SCE) and
# SRAM chip select, against its budget in the test modes' port list.

# test_mode is set before the first pattern and held through the whole
# test, so it is static here. It bypasses the reset synchronizers, and both
# resets then act on the flip-flops directly, timed as tester inputs.
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/gubbio_zsu_test.sdc
