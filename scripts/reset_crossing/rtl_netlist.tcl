# =============================================================================
# rtl_netlist.tcl : flat sky130 netlist of the RTL
# =============================================================================

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# The cells and macros that the RTL instantiates stay black boxes.
set cell_lib $::env(CHECK_CELL_LIB)
yosys read_liberty -lib $cell_lib
foreach lib $::env(CHECK_MACRO_LIBS) {
  yosys read_liberty -lib $lib
}

foreach file [lsort [glob $::env(CHECK_RTL_DIR)/*.v]] {
  yosys read_verilog -sv -noassert $file
}

# -----------------------------------------------------------------------------
# Elaborate and map
# -----------------------------------------------------------------------------

# The hierarchy is kept through mapping, so that each flop is named after
# its own register, and flattened after. Only the structure of the reset
# paths matters, so the mapping is not optimized for timing or area.
yosys hierarchy -check -top gubbio_zsu
yosys synth -top gubbio_zsu
yosys dfflibmap -liberty $cell_lib
yosys abc -liberty $cell_lib
yosys opt_clean -purge
yosys autoname
yosys flatten
yosys opt_clean -purge

# The timer's netlist reader takes no signed wires.
set netlist $::env(CHECK_NETLIST)
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist.signed
set input  [open $netlist.signed r]
set output [open $netlist w]
while {[gets $input line] >= 0} {
  puts $output [regsub {^(\s*wire) signed } $line {\1 }]
}
close $input
close $output
file delete $netlist.signed
