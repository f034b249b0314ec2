# ===========================================================================
# gubbio_zsu_build.sdc : functional constraints at the build's period
# ===========================================================================

# Synthesis and layout read the functional constraints through this file.
# The layout is built once, at the period of the faster grade, and signed
# off at both grades. CORE_PERIOD in the environment overrides it.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/gubbio_zsu_func.sdc]} {
    set constraints_dir constraints
}

if {![info exists core_period]} {
    if {[info exists ::env(CORE_PERIOD)]} {
        set core_period $::env(CORE_PERIOD)
    } else {
        set core_period 10.0
    }
}

source $constraints_dir/gubbio_zsu_func.sdc
