# =============================================================================
# spare_search.tcl : the search for the spread spare groups' places
# =============================================================================

# Reads a globally placed database (SPARE_PLACED_ODB), spreads
# SPARE_GROUPS - 1 groups over its standard cells by the search of
# spares.tcl and writes their places to SPARE_SITES_OUT, the table that the
# placement step reads. Spare cells already in the database are not
# counted as cells. make spare-sites runs it; it takes about a quarter of an
# hour, which is why the placement step reads the table instead.
source [file dirname [file normalize [info script]]]/spares.tcl

read_db $::env(SPARE_PLACED_ODB)
lassign [spare_inputs] groups points sites rowpoints
set spread [expr {$::env(SPARE_GROUPS) - 1}]
set centres [search_spare_sites $points $sites $rowpoints $spread]
write_spare_sites $::env(SPARE_SITES_OUT) $centres "on $::env(SPARE_SITES_NOTE)"
puts "spare search: $spread places written to $::env(SPARE_SITES_OUT)"
