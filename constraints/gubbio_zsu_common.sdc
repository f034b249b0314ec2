# ===========================================================================
# gubbio_zsu_common.sdc : constraints shared by every mode
# ===========================================================================

# Sourced by each mode file after its clocks and case analysis. The
# crossing bounds follow core_period, the functional core_clk period, in
# every mode.

# ---------------------------------------------------------------------------
# Clock uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Spare clock gates
# ---------------------------------------------------------------------------

# The enable of each spare group's clock gate is tied low, and the timer
# then stops the clock at the gate although SCE opens it in the test modes,
# which leaves the scan path through the spare flip-flops untimed. The
# gates are taken as open in every mode: this adds the spare flip-flops'
# paths in functional mode, where they hold, and hides none.
set_case_analysis 1 [get_pins {g_spare*.u_group.u_gate.u_gate/GATE}]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load -pin_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so the macros get twice the cell derate,
# on their setup checks too. Their hold checks are negative, where an early
# derate would help, so those stay as characterized.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$sram]
}

# ---------------------------------------------------------------------------
# Slew limit
# ---------------------------------------------------------------------------

# The SRAM views limit the address and mask pins to 40 ps, which no cell
# meets at ss, and the run-time copies drop that limit. Those pins are then
# held to this one, the limit that the SRAM views give their other inputs.
set_max_transition 0.50 [current_design]

# ---------------------------------------------------------------------------
# Configuration FIFO crossing
# ---------------------------------------------------------------------------

set fifo_words      [get_cells u_config.u_fifo.storage*]
set fifo_write_gray [get_cells u_config.u_fifo.wr_gray*]
set fifo_read_gray  [get_cells u_config.u_fifo.rd_gray*]
set link_up_flag    [get_cells u_config.core_link_up*]

# Gray pointers into two-flop synchronizers. The bound keeps the spread
# between pointer bits under the source period, so a synchronizer never
# sees two of them change in one capture window. The write pointer's bound
# of one core period also lets it miss at most one core_clk edge, which the
# stated latency of a register write allows for. The read pointer can step
# every core period, so its bound leaves 2.5 ns between steps.
set_max_delay $core_period -ignore_clock_latency -from $fifo_write_gray -to [get_clocks core_clk]
set_max_delay [expr {$core_period - 2.5}] -ignore_clock_latency -from $fifo_read_gray -to [get_clocks cfg_clk]

# FIFO words are read on core_clk only behind the synchronized write
# pointer, two core cycles or more after they were written. One core period
# keeps every word settled before the pointer that qualifies it arrives.
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]

# The core link-up flag enters a two-flop synchronizer on cfg_clk, bounded
# like the pointers.
set_max_delay $core_period -ignore_clock_latency -from $link_up_flag -to [get_clocks cfg_clk]

# Hold across the crossing is waived in functional mode alone
# (gubbio_zsu_func.sdc). The test modes clock both domains from one tester
# edge and time it both ways.
