# ===========================================================================
# synth.tcl : gatesyn script for gubbio_zsu
# ===========================================================================

# Paths come from the environment that tools.mk sets. Words after the
# script name set parameters of the top, for trial runs only.

set out_dir $::env(SYNTH_DIR)
set top     $::env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries and abstracts
# ---------------------------------------------------------------------------

set channel [open $::env(KIT_DIR)/dont_use_synthesis.txt r]
set barred [split [string trim [read $channel]] \n]
close $channel

# The slow corner first, since it sets the units; the SRAM copies last.
read_liberty -dont_use $barred $::env(KIT_SLOW_LIB) {*}$::env(KIT_SRAM_LIBS)

read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library $::env(KIT_CELL_LEF) {*}$::env(KIT_SRAM_LEFS)

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that sign-off can pair
# them with the RTL, including constant and duplicate ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set rtl_files [lsort [glob $::env(RTL_DIR)/*.v]]
foreach assignment $argv {
    read_rtl -parameter $assignment
}
read_rtl -top $top {*}$rtl_files

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated through zsu_clock_gate and stay as they
# are, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {![llength $clock_gates]} {
    error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# Spare groups and the revision number keep every cell by name, although
# nothing reads their outputs and their inputs are constant, and the
# revision bits keep their nets up to the read multiplexer.
set spare_cells   [get_cells -hierarchical g_spare*]
set revision_ties [get_cells -hierarchical u_regs.u_revision.*]
set revision_nets [get_nets u_regs.revision*]
if {[llength $spare_cells] == 0 || [llength $revision_ties] == 0 || [llength $revision_nets] != 16} {
    error "spare cells, revision ties or revision nets not found"
}
set_dont_touch [concat $spare_cells $revision_ties]
set_dont_touch $revision_nets

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_cell_usage               > $out_dir/$top.usage.rpt
report_results                  > $out_dir/$top.results.rpt
report_checks -path_count 10    > $out_dir/$top.paths.rpt

# ---------------------------------------------------------------------------
# Cell report
# ---------------------------------------------------------------------------

# Scan is estimated by swapping every flip-flop for its scan twin, as the
# layout flow does after the floorplan.
set count(cells)   0
set count(buffers) 0
set count(flops)   0
set count(gates)   0
set count(macros)  0
set area(cells)    0.0
set area(scan)     0.0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match sky130_fd_sc_hd__* $master]} {
        incr count(macros)
        continue
    }
    set cell_area [get_property [get_lib_cells */$master] area]
    set scan_area $cell_area
    incr count(cells)
    if {[regexp {__(buf|clkbuf|conb)_} $master]} {
        incr count(buffers)
    }
    if {[regexp {__sdlclkp_} $master]} {
        incr count(gates)
    }
    if {[regexp {__(df[a-z]+)_(\d+)$} $master -> kind size]} {
        incr count(flops)
        set scan_area [get_property [get_lib_cells */sky130_fd_sc_hd__s${kind}_$size] area]
    }
    set area(cells) [expr {$area(cells) + $cell_area}]
    set area(scan)  [expr {$area(scan) + $scan_area}]
}

set channel [open $out_dir/$top.cells.rpt w]
puts $channel [format "%-32s %12s" "parameters"               [expr {[llength $argv] ? $argv : "RTL default"}]]
puts $channel [format "%-32s %12d" "standard cells"           $count(cells)]
puts $channel [format "%-32s %12d" "  without buffers and ties" [expr {$count(cells) - $count(buffers)}]]
puts $channel [format "%-32s %12d" "  flip-flops"             $count(flops)]
puts $channel [format "%-32s %12d" "  clock gates"            $count(gates)]
puts $channel [format "%-32s %12d" "macros"                   $count(macros)]
puts $channel [format "%-32s %12.0f" "cell area, um2"         $area(cells)]
puts $channel [format "%-32s %12.0f" "cell area with scan, um2" $area(scan)]
close $channel
