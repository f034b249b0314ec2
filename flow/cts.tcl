# =============================================================================
# cts.tcl : clock trees of core_clk and cfg_clk
# =============================================================================

set block [ord::get_db_block]

# The tree builder cannot take the clock pin of a kept instance
source [file dirname [file normalize [info script]]]/spares.tcl
release_spares {__(sdf|sdlclkp)} 1

# Each clock's tree starts at the net of its source port
proc clock_net {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $source]]]
  if {$net eq "NULL"} {
    error "cts: no net at the source of $clock"
  }
  return $net
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder balances macros apart from the registers and clocks
# them far from the flops that capture their read data. Their clock pins
# leave the clock nets here, and cts_repair.tcl hangs each one on the
# register tree beside it once the trees stand.
set ::sram_clock_pins {}
foreach clock {core_clk cfg_clk} {
  foreach iterm [[clock_net $clock] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend ::sram_clock_pins [list $clock [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# =============================================================================
# Trees
# =============================================================================

# The kit's list gives the root and trunk buffer first, then branch and
# leaf buffers.
set buffers [split [string trim $::env(CTS_BUF_LIST)]]
set root    [lindex $buffers 0]

# The skew bound is passed by the router's own option where it has one;
# without it the builder trades skew for slack, at the port registers too.
set skew_bound {}
if {[env_var_exists_and_non_empty CTS_SKEW_OPTION]} {
  set skew_bound [list $::env(CTS_SKEW_OPTION) $::env(CTS_SKEW_LIMIT)]
}

# At a 45 um span a free-running core_clk leaf collected 5.4 registers on
# average, since gated and free-running registers lie interleaved, and the
# leaves drew two thirds of the free-running tree's power. At 90 um a leaf
# fills until its buffer's drive limits it (runs/power_gating.rst).
# cfg_clk's 160 flops sit in the west gaps and need two levels at most.
#        clock      sinks per leaf   leaf span (um)
set trees {
         core_clk   20               90
         cfg_clk    16               80
}

# core_clk is built without a list of nets, so that its 32 gated branches
# are balanced against the free-running registers; a list would leave each
# branch a tree of its own, up to 5 ns apart. That call also builds a first
# cfg_clk tree, which the stage's own call then replaces from the
# arguments set here, with cfg_clk's settings and its net alone.
#
# No level of the trees gets a non-default rule. At double width and
# spacing, the trunks of the gated branches crowd the center channel where
# the SRAM pins face each other: the same tree routed globally with 244
# tracks over with the rule and 85 without it.
foreach {clock sinks span} $trees {
  set arguments [list -buf_list $buffers -root_buf $root \
                      -sink_clustering_size $sinks \
                      -sink_clustering_max_diameter $span \
                      -apply_ndr none \
                      {*}$skew_bound]
  if {$clock eq "core_clk"} {
    clock_tree_synthesis {*}$arguments
  } else {
    set ::env(CTS_ARGS) [list -clk_nets [[clock_net $clock] getName] {*}$arguments]
  }
}
