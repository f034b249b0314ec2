# =============================================================================
# scan_cut_link.tcl : chain 3 cut open at its hundredth flop
# =============================================================================

# Sourced by the scan check's netlist step, which defines trace_chain.
# The flop's scan input is left unconnected, so it shifts in unknowns and
# every bit behind it on scan_out[3] is lost.
set victim [lindex [lindex [trace_chain 3] 0] 99]
puts "scan case: scan input of [$victim getName] cut"
[$victim findITerm SCD] disconnect
