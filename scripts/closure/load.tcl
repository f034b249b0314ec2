# =============================================================================
# load.tcl : design, parasitics and constraints of one timing session
# =============================================================================

foreach lib $::env(CLOSURE_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOSURE_DB)]} {
  read_db $::env(CLOSURE_DB)
} else {
  foreach lef $::env(CLOSURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOSURE_DEF)
}

# -----------------------------------------------------------------------------
# Parasitics as the stage sees them
# -----------------------------------------------------------------------------

# Parasitics come before the constraints, so that the port delays count
# from the mean clock arrival of this layout.
lassign $::env(CLOSURE_PARASITICS) kind source spef
switch -- $kind {
  placement -
  global_routing {
    source $::env(CLOSURE_LAYER_RC)
    estimate_parasitics -$kind
  }
  extract {
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $source
      write_spef $spef
    }
    read_spef $spef
  }
  spef {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $source] 1]
    read_spef $source
    sta::set_path_divider /
  }
  default {
    error "load: parasitics are placement, global_routing, extract RULES SPEF or spef FILE"
  }
}

# The grade's period, as sign-off sets it in every mode
if {[info exists ::env(CLOSURE_CORE_PERIOD)] && $::env(CLOSURE_CORE_PERIOD) ne ""} {
  set ::core_period $::env(CLOSURE_CORE_PERIOD)
}

set ::clock_tree_built $::env(CLOSURE_TREE)
cd $::env(CLOSURE_ROOT)
read_sdc $::env(CLOSURE_SDC)
