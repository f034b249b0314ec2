# =============================================================================
# timing_model.tcl : Liberty model of the block at one corner
# =============================================================================

# CORNERS names exactly one corner here, because with several loaded the
# fast model takes the slow corner's clock-to-output
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "timing model: one corner a session, not '$corner'"
}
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

# The tool's stamp line gives way to the generator's name
set model_file [open $::env(LAYOUT_MODEL)]
set model [read $model_file]
close $model_file
set header "/* [file tail $::env(LAYOUT_MODEL)] : timing model of the routed block at $corner, from make views */\n"
if {![regsub {^/\*[^\n]*\*/\n} $model $header model]} {
  error "timing model: no header line in $::env(LAYOUT_MODEL)"
}
set model_file [open $::env(LAYOUT_MODEL) w]
puts -nonewline $model_file $model
close $model_file
