# =============================================================================
# extract.tcl : parasitics of a routed database at each corner
# =============================================================================

# The corner's rules come from RCX_RULES_<CORNER>. Each SPEF is named by
# its corner. This session writes no database, because extraction drops
# the router's patches.
read_db $::env(LAYOUT_ODB)
file mkdir $::env(LAYOUT_PARASITICS)

foreach corner $::env(ECO_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
  write_spef $::env(LAYOUT_PARASITICS)/$corner.spef
}
