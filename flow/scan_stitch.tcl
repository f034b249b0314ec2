# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spare groups take their places first, so that their flip-flops are
# stitched where they stand.
source [file dirname [file normalize [info script]]]/spares.tcl
place_spares

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of_net([$net getName])]} {
    return $clock_of_net([$net getName])
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set port [clock_port $input]
        }
      }
    }
  }
  set clock_of_net([$net getName]) $port
  return $port
}

set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk { lappend core_flops $inst }
    cfg_clk  { lappend cfg_flops $inst }
    default  { error "scan_stitch: [$inst getName] is clocked from '$port', not a clock port" }
  }
}

# -----------------------------------------------------------------------------
# Order along a Hilbert curve over the die
# -----------------------------------------------------------------------------

proc hilbert_index {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc hilbert_order {insts} {
  set die [[ord::get_db_block] getDieArea]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {int(1023.0 * ($x - [$die xMin]) / [$die dx])}]
    set y [expr {int(1023.0 * ($y - [$die yMin]) / [$die dy])}]
    lappend keyed [list [hilbert_index $x $y] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set chain_count $::env(SCAN_CHAINS)
set cfg_chain   $::env(SCAN_CHAIN_CFG)

set core_order [hilbert_order $core_flops]
set core_chains [expr {$chain_count - 1}]
set chains [dict create $cfg_chain [hilbert_order $cfg_flops]]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $core_order]) / $core_chains}]
  dict set chains $chain [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}

# The clock gate that drives a flop, or "free" on the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[$source findITerm GATE] ne "NULL"} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return free
}

# A shift path between flops of different clock gates crosses two
# branches of the tree, whose arrivals the tree builder balances only
# coarsely, and most such links needed a hold cell (2,156 of 8,024 on the
# first release 2.0 layout, against 56 of 5,820 links inside one gate).
# Each run of SCAN_GATE_WINDOW flops of a chain is therefore taken gate by
# gate, in the order in which the gates first appear along the curve, and
# inside each gate along the curve and back by turns, which shortens the
# jumps between gates.
set window $::env(SCAN_GATE_WINDOW)
set crossings_before 0
set crossings_after 0
dict for {chain flops} $chains {
  if {$chain == $cfg_chain} continue
  set ordered {}
  for {set first 0} {$first < [llength $flops]} {incr first $window} {
    set gates {}
    array unset members
    foreach inst [lrange $flops $first [expr {$first + $window - 1}]] {
      set gate [clock_gate $inst]
      if {![info exists members($gate)]} {
        lappend gates $gate
      }
      lappend members($gate) $inst
    }
    set forward 1
    foreach gate $gates {
      if {$forward} {
        lappend ordered {*}$members($gate)
      } else {
        lappend ordered {*}[lreverse $members($gate)]
      }
      set forward [expr {!$forward}]
    }
  }
  set last_before ""
  set last_after ""
  foreach before $flops after $ordered {
    set gate_before [clock_gate $before]
    set gate_after  [clock_gate $after]
    if {$last_before ne "" && $gate_before ne $last_before} {
      incr crossings_before
    }
    if {$last_after ne "" && $gate_after ne $last_after} {
      incr crossings_after
    }
    set last_before $gate_before
    set last_after  $gate_after
  }
  dict set chains $chain $ordered
}
puts "scan_stitch: links between clock gates $crossings_before along the curve, $crossings_after taken gate by gate in runs of $window"

# A chain must not end on a synchronizer's first stage, whose capture
# the crossing check would then see at the scan output, nor on a spare
# flip-flop, whose kept output net repair cannot buffer out to the pin.
proc barred_end {inst} {
  return [expr {[regexp {[./]stage1(\[[0-9]+\])?(\$|$)} [$inst getName]]
                || [spare_group_of [$inst getName]] ne ""}]
}

dict for {chain flops} $chains {
  set last [expr {[llength $flops] - 1}]
  set swap $last
  while {$swap >= 0 && [barred_end [lindex $flops $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages and spares"
  }
  if {$swap != $last} {
    set moved [lindex $flops $swap]
    set flops [lreplace $flops $swap $swap]
    lappend flops $moved
    dict set chains $chain $flops
  }
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The scan outputs are tied low, maybe through buffers, until stitching:
# the tie's last load is moved onto the chain's output.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set sink  $bterm
  set old   [$bterm getNet]
  while {$old ne "NULL"} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set sink [$inst findITerm A]
      set old [$sink getNet]
      continue
    }
    break
  }
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    odb::dbNet_destroy $old
  }
}

set enable [port_net scan_en]
dict for {chain flops} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $previous
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Thousands of enables on one net would leave repair a long chain of
# buffers. A two-level tree follows the chains' own order instead, each
# leaf driving a compact run of flops and each branch a run of leaves.
proc enable_level {loads size cell prefix} {
  set block [ord::get_db_block]
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

# A spare group's clock gate takes its SCE from the leaf beside its first
# flip-flop, since on the port's own net the 48 gates across the die
# slowed the whole enable.
set enables {}
dict for {chain flops} $chains {
  foreach inst $flops {
    lappend enables [$inst findITerm SCE]
    if {[regexp {^(g_spare\\?\[[0-9]+\\?\]\.u_group)\.u_flop_0$} [$inst getName] -> group]} {
      set gate [$block findInst $group.u_gate.u_gate]
      if {$gate eq "NULL"} {
        error "scan_stitch: no clock gate in spare group $group"
      }
      [$gate findITerm SCE] disconnect
      lappend enables [$gate findITerm SCE]
    }
  }
}
set leaves   [enable_level $enables 48 sky130_fd_sc_hd__buf_8 scan_enable_leaf]
set branches [enable_level $leaves 16 sky130_fd_sc_hd__buf_16 scan_enable_branch]

# Two delay cells lead the tree, so that scan_en reaches every SCE pin well
# after the clock whatever repair does below them. The layout leaves
# scan_en's hold to sign-off, and once repair had moved SCE pins onto the
# port's own net they missed it by 0.055 ns at ff. The cells and the net
# between them are kept as built, so that repair cannot go round them.
# Global placement moves them to the port afterwards.
set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
lassign [[[lindex $branches 0] getInst] getLocation] delay_x delay_y
set source $enable
set kept {}
foreach index {0 1} {
  set cell [odb::dbInst_create $block $delay scan_enable_delay_$index]
  set net  [odb::dbNet_create $block scan_enable_delay_net_$index]
  [$cell findITerm A] connect $source
  [$cell findITerm X] connect $net
  $cell setLocation $delay_x $delay_y
  $cell setPlacementStatus PLACED
  lappend kept $cell
  set source $net
}
foreach iterm $branches {
  $iterm connect $source
}
# new buffers join the supplies
global_connect

foreach cell $kept {
  $cell setDoNotTouch 1
}
[[[lindex $kept 0] findITerm X] getNet] setDoNotTouch 1
keep_spares

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "scan_stitch: scan_en drives [llength $branches] branches and [llength $leaves] leaves"
dict for {chain flops} $chains {
  set length 0.0
  set last ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$last ne ""} {
      set length [expr {$length + (abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / double($dbu)}]
    }
    set last [list $x $y]
  }
  puts [format "scan_stitch: chain %2d  %5d flops  %8.0f um  ends on %s" \
    $chain [llength $flops] $length [[lindex $flops end] getName]]
}
