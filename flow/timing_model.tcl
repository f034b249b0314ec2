# =============================================================================
# timing_model.tcl : Liberty model of the block at one corner
# =============================================================================

# CORNERS names exactly one corner here
set corner $::env(CORNERS)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(LAYOUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(LAYOUT_PARASITICS)/$corner.spef

# The functional constraints, read with the tree built
set ::clock_tree_built 1
source $::env(LAYOUT_MODEL_SDC)

write_timing_model -library_name gubbio_zsu_$corner $::env(LAYOUT_MODEL)
