# =============================================================================
# metal_database.tcl : database of a metal revision from its DEF
# =============================================================================

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# DEF carries no keep flags, and a later revision starts from this database
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
keep_spares

write_db $::env(ECO_ODB)
