# =============================================================================
# abstract.tcl : LEF abstract of the routed block
# =============================================================================

# Every layer that the block uses is blocked over the whole die, so the
# top routes over it only on met5
read_db $::env(LAYOUT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
