# =============================================================================
# estimate.tcl : global-route estimates of every net, written as SPEF
# =============================================================================

define_corners slow fast
foreach lib $::env(CLOSURE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLOSURE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CLOSURE_DB)

# -----------------------------------------------------------------------------
# Estimate with the flow's layer values
# -----------------------------------------------------------------------------

set out_dir $::env(CLOSURE_OUT_DIR)
source $::env(CLOSURE_LAYER_RC)
estimate_parasitics -global_routing -spef_file $out_dir/$::env(CLOSURE_NAME).spef

# -----------------------------------------------------------------------------
# Length on each layer, as the estimate sees it
# -----------------------------------------------------------------------------

# The estimate is linear in the layer values. With one layer at 1 fF and
# 1 ohm per um and every other value at zero, a net's capacitance and
# resistance read its length on that layer, and with only the cuts set,
# its via resistance.
if {$::env(CLOSURE_BASIS)} {
  set routing {}
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
      ROUTING { lappend routing [$layer getName] }
      CUT     { lappend cuts [$layer getName] }
    }
  }

  foreach layer $routing {
    set_layer_rc -layer $layer -capacitance 0 -resistance 0
  }
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance 0
  }
  foreach layer $routing {
    set_layer_rc -layer $layer -capacitance 1e-3 -resistance 1
    estimate_parasitics -global_routing -spef_file $out_dir/basis_$layer.spef
    set_layer_rc -layer $layer -capacitance 0 -resistance 0
  }

  source $::env(CLOSURE_LAYER_RC)
  foreach layer $routing {
    set_layer_rc -layer $layer -capacitance 0 -resistance 0
  }
  estimate_parasitics -global_routing -spef_file $out_dir/basis_cuts.spef
}
puts "estimate: done"
