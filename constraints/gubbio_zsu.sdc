# ===========================================================================
# gubbio_zsu.sdc : layout constraints, test controls left free
# ===========================================================================

# The functional constraints with scan_en and test_mode left free, so that
# placement, tree and repair also see the shift and bypass paths, at the
# functional clock. Sign-off holds test_mode by case analysis in every mode
# and scan_en in all but capture.

# The set is found beside this file, or under the project root where the
# flow has copied this file alone.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/gubbio_zsu_build.sdc]} {
    set constraints_dir constraints
}
source $constraints_dir/gubbio_zsu_build.sdc

# ---------------------------------------------------------------------------
# Test controls (west)
# ---------------------------------------------------------------------------

# Case analysis of the functional mode is taken back.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both controls get the test modes' quarter of the period, as the scan
# ports do. scan_en is timed against core_clk alone, as in capture mode.
# test_mode reaches both domains through the reset synchronizer bypass.
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$core_edge -min 0.00              [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$cfg_edge  -max $cfg_scan_budget  [get_ports test_mode] -add_delay
set_input_delay {*}$cfg_edge  -min 0.00              [get_ports test_mode] -add_delay

# Neither control's hold is repaired here. Every sign-off mode holds
# test_mode by case analysis, and its budget against each clock reaches
# registers of the other domain, which would ask nanoseconds of delay on
# every bypass. scan_en's hold is timed by sign-off in capture mode, and is
# met there by the delay of its own two-level tree (flow/scan_stitch.tcl).
# Repaired here, it took 1,650 hold buffers on the release 1.0 layout and
# 1,327 with missed endpoints alone, since the estimates before routing
# read it far lower than the extraction does (runs/power_gating.rst).
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Each control reaches only the flip-flops of the clock that its budget
# counts from. At 10 ns the closest edges of core_clk and cfg_clk lie 5 ns
# apart, which the budgets outside leave nothing of, and a leg into the
# other domain became the worst path of the packer's channel gate enables,
# which the repairs then worked from. Sign-off holds test_mode constant in
# every mode and scan_en at 0 in func. Capture times scan_en into both
# domains with the two clocks at 40 ns in phase and 10 ns outside, so the
# legs cut here that sign-off has at all stay timed there.
set_false_path -setup -from [get_clocks cfg_clk] -through [get_ports test_mode] -to [get_clocks core_clk]
set_false_path -setup -from [get_clocks core_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks cfg_clk]

# ---------------------------------------------------------------------------
# Configuration FIFO crossing
# ---------------------------------------------------------------------------

# The test modes time hold across the crossing with both clocks in phase.
# Into core_clk, whose tree is the deeper, that asks for about as much
# delay as the two insertion delays differ. Both clocks have an edge at
# 0 ns here too, so the functional waivers are taken back and the repairs
# meet the same checks.
unset_path_exceptions -hold -from $fifo_write_gray -to [get_clocks core_clk]
unset_path_exceptions -hold -from $fifo_words      -to [get_clocks core_clk]
unset_path_exceptions -hold -from $fifo_read_gray  -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from $link_up_flag    -to [get_clocks cfg_clk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# In the test modes the reset synchronizers are bypassed and the tester may
# release a reset right at the clock edge, so removal is repaired here too.
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The bound of one period ends at the reset synchronizers, as its reason in
# the functional constraints says. With test_mode free, the bypass would
# carry it to every reset pin and clock gate behind the synchronizers,
# counted from an input delay set at the mean clock arrival, which leaves
# the reset tree less than the period. Func holds the bypass closed, and
# capture and shift time the ports through it to every reset pin at 40 ns
# with 10 ns outside, so the paths cut here stay timed there. Removal
# through the bypass is still repaired into both clocks, whose edges meet
# at 0 ns as they do in phase in the test modes. The removal into the core
# clock's link synchronizer took four delay cells on cfg_rst_n's trunk,
# where they lengthened the functional bound to the bypass beyond 10 ns,
# so the flow puts delay cells on that branch alone beforehand
# (flow/link_reset_delay.tcl).
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set reset_synchronizers 0
set behind_synchronizers {}
set endpoints [concat [all_registers -data_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"] -filter "name == GATE"]]
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[string match {u_core_reset.stage*} $name] || [string match {u_cfg_reset.stage*} $name] ||
        [string match {u_config.u_core_link_reset.stage*} $name]} {
        if {[string match */RESET_B $name]} {
            incr reset_synchronizers
        }
    } else {
        lappend behind_synchronizers $pin
    }
}
if {$reset_synchronizers != 6} {
    error "reset synchronizers: 6 reset pins expected, found $reset_synchronizers"
}
unset_path_exceptions -setup -from $reset_ports
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to [get_pins {u_core_reset.stage*/RESET_B u_cfg_reset.stage*/RESET_B u_config.u_core_link_reset.stage*/RESET_B}]
set_false_path -setup -from $reset_ports -to $behind_synchronizers

# With test_mode free, cfg_rst_n reaches the FIFO words through the
# synchronizer bypass, which sign-off times only in the test modes, at
# 40 ns. At the functional period here it would only lengthen the reset
# buffering. A configuration reset clears both FIFO pointers, so a word
# that it catches half written is never read.
set_false_path -from [get_ports cfg_rst_n] -to [get_cells u_config.u_fifo.storage*]
