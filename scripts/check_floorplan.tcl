# =============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# =============================================================================

# Run in OpenROAD with CHECK_LEFS, CHECK_DEF (placed) and CHECK_CONFIG
# (the flow's settings). Exits 1 on any miss, and on anything it cannot
# read or measure.

set failures 0

proc check {name pass detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "setting $name is missing from $::env(CHECK_CONFIG)"
  }
  return [dict get $settings $name]
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# Buffers and delay cells, which the repairs insert, without the inverters
# that synthesis maps into logic
proc is_repeater {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# Follows a net forward through buffers and inverters to the scan inputs
# and scan outputs that it reaches.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found port:[$bterm getName]
    }
  }
  return $found
}

# Follows a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        return [clock_port $input]
      }
    }
  }
  return ""
}

# Spare groups, revision ties and spare reach, on the placed and on the
# routed layout, and on the routed layout the access reserved over free
# spare outputs
proc spare_checks {block} {
  # ===========================================================================
  # Spare cells and revision ties
  # ===========================================================================

  # Each group holds these cells by name, at these sizes; the flip-flops are
  # the scan twins that the layout swaps in.
  set group_cells {
    u_tie         sky130_fd_sc_hd__conb_1
    u_gate.u_gate sky130_fd_sc_hd__sdlclkp_2
    u_flop_0      sky130_fd_sc_hd__sdfrtp_1
    u_flop_1      sky130_fd_sc_hd__sdfrtp_1
    u_nand2_0     sky130_fd_sc_hd__nand2_1
    u_nand2_1     sky130_fd_sc_hd__nand2_1
    u_nor2_0      sky130_fd_sc_hd__nor2_1
    u_nor2_1      sky130_fd_sc_hd__nor2_1
    u_inv_0       sky130_fd_sc_hd__inv_2
    u_inv_1       sky130_fd_sc_hd__inv_2
    u_mux2        sky130_fd_sc_hd__mux2_1
    u_a21oi       sky130_fd_sc_hd__a21oi_1
    u_xnor2       sky130_fd_sc_hd__xnor2_1
    u_buf         sky130_fd_sc_hd__buf_4
  }
  set spare_groups [setting SPARE_GROUPS]
  set problems {}
  set centres {}
  for {set group 0} {$group < $spare_groups} {incr group} {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach {cell master} $group_cells {
      set name "g_spare\\\[$group\\\].u_group.$cell"
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is [[$inst getMaster] getName]"
      }
      if {![$inst isPlaced]} {
        lappend problems "$name not placed"
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr found
    }
    if {$found} {
      lappend centres [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
    }

    # flip-flops on their own gate, which holds in functional mode
    set gate [$block findInst "g_spare\\\[$group\\\].u_group.u_gate.u_gate"]
    set tie  [$block findInst "g_spare\\\[$group\\\].u_group.u_tie"]
    if {$gate eq "NULL" || $tie eq "NULL"} continue
    if {[[$gate findITerm GATE] getNet] ne [[$tie findITerm LO] getNet]} {
      lappend problems "group $group: gate enable not on its tie's LO"
    }
    if {[clock_port [$gate findITerm CLK]] ne "core_clk"} {
      lappend problems "group $group: gate not clocked from core_clk"
    }
    foreach flop {u_flop_0 u_flop_1} {
      set inst [$block findInst "g_spare\\\[$group\\\].u_group.$flop"]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm CLK] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
      }
      if {$driver eq "NULL" || [$driver getInst] ne $gate} {
        lappend problems "group $group: $flop not clocked by its gate"
      }
      if {[[$inst findITerm RESET_B] getNet] ne [[$tie findITerm HI] getNet]} {
        lappend problems "group $group: $flop reset not on its tie's HI"
      }
    }
  }
  check "spare groups" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$spare_groups groups of [expr {[llength $group_cells] / 2}] cells by name, flip-flops behind their gates"}]

  # Revision ties beside the gate that reads their bit
  set problems {}
  set farthest 0.0
  for {set bit 0} {$bit < 16} {incr bit} {
    set tie [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_tie"]
    set net [$block findNet "u_regs.revision\\\[$bit\\\]"]
    if {$tie eq "NULL" || $net eq "NULL"} {
      lappend problems "bit $bit: tie or net missing"
      continue
    }
    set readers {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven [expr {[$iterm getInst] eq $tie}]
      } else {
        lappend readers [$iterm getInst]
      }
    }
    # An inverter that synthesis put into the read multiplexer is one of its
    # gates, and a revision that moves the wire to the tie's other output
    # flips the bit through it all the same.
    if {!$driven || [llength $readers] != 1 || [is_repeater [lindex $readers 0]]} {
      lappend problems "bit $bit: net not from its tie to one gate"
      continue
    }
    lassign [$tie getLocation] x y
    lassign [[lindex $readers 0] getLocation] reader_x reader_y
    set farthest [expr {max($farthest, [um [expr {abs($x - $reader_x) + abs($y - $reader_y)}]])}]
  }
  set tie_limit 20.0
  if {$farthest > $tie_limit} {
    lappend problems [format "a tie %.1f um from its reader, over %.0f" $farthest $tie_limit]
  }
  check "revision ties" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : [format "16 ties, each wired to one gate within %.1f um" $farthest]}]

  # Distance from each standard cell to the centre of its nearest group
  set distances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match "g_spare*" [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    lappend distances [um $nearest]
    if {![info exists farthest_cell] || [um $nearest] > [lindex $farthest_cell 0]} {
      set farthest_cell [list [um $nearest] [$inst getName] [um $x] [um $y]]
    }
  }
  if {[llength $distances] == 0 || [llength $centres] == 0} {
    error "no standard cells or no spare groups to measure"
  }
  set distances [lsort -real $distances]
  set worst [lindex $distances end]
  set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
  set spare_limit 150.0
  check "spare distance" [expr {$worst <= $spare_limit && $p95 <= $spare_limit}] \
    [format "%d cells, nearest group at most %.1f um (%s at %.0f, %.0f), 95th percentile %.1f um (at most %.0f)" \
      [llength $distances] $worst [lindex $farthest_cell 1] [lindex $farthest_cell 2] [lindex $farthest_cell 3] $p95 $spare_limit]

  # Groups beside the register block, the centre of its cells
  set prefix [setting SPARE_REGISTER_BLOCK]
  set wanted [setting SPARE_REGISTER_GROUPS]
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || [string match "*.u_revision.*" $name]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
  }
  if {$cells == 0} {
    error "no cell of the register block $prefix"
  }
  set register_x [expr {$sum_x / $cells}]
  set register_y [expr {$sum_y / $cells}]
  set near {}
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [um [expr {hypot($cx - $register_x, $cy - $register_y)}]]
    if {$distance <= $spare_limit} {
      lappend near [format "%d at %.1f um" $index $distance]
    }
    incr index
  }
  check "register block groups" [expr {[llength $near] >= $wanted}] \
    [format "%d groups within %.0f um of the register block's centre (%.0f, %.0f) over %d cells, at least %d: %s" \
      [llength $near] $spare_limit [um $register_x] [um $register_y] $cells $wanted [join $near ", "]]

  # On the routed block, every free output of a spare or revision tie is
  # listed with its largest li1 shape, for the access check on the GDS
  if {$::env(CHECK_STAGE) eq "final"} {
    set li1 [[[ord::get_db] getTech] findLayer li1]
    set channel [open $::env(CHECK_ACCESS_PINS) w]
    set outputs 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match "g_spare*" $name] && ![string match "u_regs.u_revision.*" $name]} continue
      set master [$inst getMaster]
      set box    [$inst getBBox]
      set orient [$inst getOrient]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        set largest {}
        set largest_area 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $li1} continue
            set area [expr {[$shape getDX] * [$shape getDY]}]
            if {$area > $largest_area} {
              set largest_area $area
              set largest [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        }
        if {$largest eq ""} {
          error "$name/[[$iterm getMTerm] getName] has no li1 shape"
        }
        # placed cells are R0, MX, MY or R180, counted from the placed box
        lassign $largest x1 y1 x2 y2
        if {$orient in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
        }
        puts $channel [format "%s/%s %.3f %.3f %.3f %.3f" $name [[$iterm getMTerm] getName] \
          [um [expr {[$box xMin] + $x1}]] [um [expr {[$box yMin] + $y1}]] \
          [um [expr {[$box xMin] + $x2}]] [um [expr {[$box yMin] + $y2}]]]
        incr outputs
      }
    }
    close $channel
    set expected [expr {10 * [setting SPARE_GROUPS] + 16}]
    check "spare outputs" [expr {$outputs == $expected}] \
      "$outputs free outputs listed for the access check, $expected expected"
  }
}

proc run_checks {} {
  global settings

  # ===========================================================================
  # Inputs
  # ===========================================================================

  set settings {}
  set channel [open $::env(CHECK_CONFIG) r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel

  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]

  # A case from tests/cases edits the design that was read, to show that
  # the check fails on it
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }

  # The routed block is held to the spare targets alone; the floorplan
  # targets are judged on the placed design
  if {$::env(CHECK_STAGE) eq "final"} {
    spare_checks $block
    return
  }
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  # ===========================================================================
  # Settings
  # ===========================================================================

  check "routing layers" \
    [expr {[setting MIN_ROUTING_LAYER] in {li1 met1 met2} && [setting MAX_ROUTING_LAYER] eq "met4"}] \
    "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], allowed li1 to met4"
  check "utilization setting" [expr {[setting FLOORPLAN_UTILIZATION] == 0.46}] \
    "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION]"
  check "aspect setting" [expr {[setting FLOORPLAN_ASPECT] == 1.2}] \
    "FLOORPLAN_ASPECT [setting FLOORPLAN_ASPECT]"
  check "placement density" [expr {[setting PLACE_DENSITY] <= 0.65}] \
    "PLACE_DENSITY [setting PLACE_DENSITY], at most 0.65"
  check "scan chain setting" [expr {[setting SCAN_CHAINS] == 16 && [setting SCAN_CHAIN_CFG] == 15}] \
    "[setting SCAN_CHAINS] chains, cfg_clk on chain [setting SCAN_CHAIN_CFG]"

  # ===========================================================================
  # Outline and utilization
  # ===========================================================================

  set aspect [expr {double([$core dy]) / [$core dx]}]
  check "aspect" [expr {abs($aspect - 1.2) < 0.01}] \
    [format "core %.1f x %.1f um, %.3f tall to 1 wide" [um [$core dx]] [um [$core dy]] $aspect]

  # Starting utilization counts the netlist's cells with scan; cells that
  # placement and repair add are told apart by their names.
  set added {^(rebuffer|split|clone|input|output|wire|load_slew|max_cap|max_length|macro_driver|place|repair|hold)[0-9_]}
  set macro_area 0.0
  set start_area 0.0
  set placed_area 0.0
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -- [$master getType] {
      BLOCK        { set macro_area [expr {$macro_area + $area}]; lappend macros $inst; continue }
      CORE_WELLTAP { continue }
      CORE_SPACER  { continue }
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set placed_area [expr {$placed_area + $area}]
    if {![regexp $added [$inst getName]]} {
      set start_area [expr {$start_area + $area}]
      lappend cells $inst
    }
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

  # The specification takes the synthesized netlist's cell area with every
  # flip-flop at its scan twin's size, which synthesis reports. The same
  # cells at the sizes that repair gave them are shown beside it.
  set synth_area ""
  set channel [open $::env(CHECK_SYNTH_REPORT) r]
  foreach line [split [read $channel] "\n"] {
    regexp {^cell area with scan, um2\s+([0-9.]+)\s*$} $line -> synth_area
  }
  close $channel
  if {$synth_area eq ""} {
    error "no cell area with scan in $::env(CHECK_SYNTH_REPORT)"
  }
  # The outline was sized at RTL freeze for 46% and is frozen since. A
  # smaller netlist lowers the figure, which the frozen outline cannot
  # follow; above 47% the outline no longer holds the netlist at the
  # planned density.
  set start [expr {100.0 * $synth_area / $free}]
  check "starting utilization" [expr {$start <= 47.0}] \
    [format "%.1f %% of %.0f um2 free (46 %% at freeze, 47 %% at most); %.1f %% at repaired sizes, %.1f %% placed" \
       $start $free [expr {100.0 * $start_area / $free}] [expr {100.0 * $placed_area / $free}]]

  # ===========================================================================
  # Macros
  # ===========================================================================

  set halo [lindex [setting MACRO_PLACE_HALO] 0]
  set problems {}
  foreach {side orient wrappers} [list west MY [setting MACRO_COLUMN_WEST] east R0 [setting MACRO_COLUMN_EAST]] {
    foreach wrapper $wrappers {
      set found {}
      foreach macro $macros {
        if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$macro getName]]} {
          lappend found $macro
        }
      }
      if {[llength $found] != 1} {
        lappend problems "$wrapper: [llength $found] macros"
        continue
      }
      set macro [lindex $found 0]
      set box [$macro getBBox]
      if {[$macro getOrient] ne $orient} {
        lappend problems "$wrapper [$macro getOrient], not $orient"
      }
      if {![$macro isFixed]} {
        lappend problems "$wrapper not fixed"
      }
      set margin [expr {$side eq "west" ? [um [$box xMin]] - [um [$core xMin]] : [um [$core xMax]] - [um [$box xMax]]}]
      if {$margin > 0.01 && $margin - $halo < 14.0} {
        lappend problems [format "%s leaves rows of %.1f um at the %s edge, under 14" $wrapper [expr {$margin - $halo}] $side]
      }
      set offset [expr {fmod([um [$box yMax]] - 0.8 + 100 * 6.9, 6.9)}]
      if {$offset > 0.05 && $offset < 6.85} {
        lappend problems [format "%s top edge %.2f um, off the 6.9 um grid by %.2f" $wrapper [um [$box yMax]] $offset]
      }
      lappend column($side) [list [um [$box yMin]] [um [$box yMax]] $wrapper]
    }
  }
  foreach side {west east} {
    set boxes [lsort -real -index 0 $column($side)]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes $i-1 1]}]
      if {$gap < 35.0} {
        lappend problems [format "%s gap %.1f um below %s" $side $gap [lindex $boxes $i 2]]
      }
    }
    set top_gap [expr {[um [$core yMax]] - [lindex $boxes end 1]}]
    if {$top_gap < 35.0} {
      lappend problems [format "%s top gap %.1f um" $side $top_gap]
    }
  }
  check "macro placement" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "7 macros in their columns, west MY, east R0, tops on the 6.9 um grid"}]

  # ===========================================================================
  # Keep-outs
  # ===========================================================================

  set inside 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set reach [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
      if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach
          && [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
        incr inside
      }
    }
  }
  check "macro halo" [expr {$inside == 0}] "$inside cells within $halo um of a macro"

  # Spare groups stand in the pockets of the side channels on purpose, so
  # that the cells there are within reach of one; they are counted apart.
  set soft 0
  set soft_cells 0
  set soft_spares 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    incr soft
    set keep [$blockage getBBox]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
        if {[string match "g_spare*" [$inst getName]]} {
          incr soft_spares
        } else {
          incr soft_cells
        }
      }
    }
  }
  check "side channels" [expr {$soft > 0 && $soft_cells <= 0.01 * [llength $cells]}] \
    "$soft soft blockages, $soft_cells netlist cells inside them and $soft_spares spare cells"

  # Address and mask drivers in their pockets
  set far {}
  set count 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
        incr count
        set pin [$iterm getBBox]
        set cell [[$driver getInst] getBBox]
        set distance [um [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
                                 + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
        if {$distance > 30.0} {
          lappend far [format "%s/%s %.0f um" [$macro getName] [[$iterm getMTerm] getName] $distance]
        }
      }
    }
  }
  check "address drivers" [expr {[llength $far] == 0 && $count > 0}] \
    "[expr {$count - [llength $far]}] of $count within 30 um [lrange $far 0 4]"

  # ===========================================================================
  # Regions
  # ===========================================================================

  set regions 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      incr regions
      set area 0.0
      foreach inst $cells {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set master [$inst getMaster]
          set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
      }
      set row_area 0.0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
        set dy [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set row_area [expr {$row_area + [um $dx] * [um $dy]}]
        }
      }
      set density [expr {$row_area > 0 ? 100.0 * $area / $row_area : 100.0}]
      check "region [$region getName]" [expr {$density <= 65.0}] \
        [format "%.1f %% of %.0f um2 of rows" $density $row_area]
    }
  }
  check "region plan" [expr {$regions >= 4}] "$regions regions"

  # ===========================================================================
  # Pins by edge
  # ===========================================================================

  set edges {
    bottom {adc_* raw_in_* core_clk core_rst_n}
    top    {out_* raw_out_*}
    left   {config_* cfg_clk cfg_rst_n scan_* test_mode}
  }
  set wrong {}
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
      continue
    }
    set edge ""
    dict for {side patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    set box [$bterm getBBox]
    if {$edge eq "" || [llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced or without an edge"
      continue
    }
    set at [dict create \
      left   [expr {[$box xMin] <= [$die xMin]}] \
      right  [expr {[$box xMax] >= [$die xMax]}] \
      bottom [expr {[$box yMin] <= [$die yMin]}] \
      top    [expr {[$box yMax] >= [$die yMax]}]]
    if {![dict get $at $edge]} {
      lappend wrong "$name not on the $edge edge"
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ni {met1 met2 met3 met4}} {
          lappend wrong "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  check "pin edges" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : "[llength [$block getBTerms]] ports on their edges, signals on met4 or below"}]
  check "supply pins" [expr {[dict keys $layers] eq "met5"}] "supply pins on [dict keys $layers]"

  spare_checks $block

  # ===========================================================================
  # Scan chains
  # ===========================================================================

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  set enable_net [[$block findBTerm scan_en] getNet]
  set lengths {}
  set problems {}
  set seen 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] unconnected"
      continue
    }
    set next [scan_loads [$bterm getNet]]
    set length 0
    set last ""
    set domains {}
    while {[llength $next] == 1 && ![string match port:* [lindex $next 0]]} {
      set last [lindex $next 0]
      incr length
      if {$length > [llength $flops]} {
        error "chain $chain loops"
      }
      dict set domains [clock_port [$last findITerm CLK]] 1
      set next [scan_loads [[$last findITerm Q] getNet]]
    }
    if {$next ne [list "port:scan_out\[$chain\]"]} {
      lappend problems "chain $chain breaks after $length flops at [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] loads)"
      continue
    }
    set want [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
    if {[dict keys $domains] ne $want} {
      lappend problems "chain $chain clocked by [dict keys $domains]"
    }
    if {[regexp {[./]stage1(\[[0-9]+\])?(\$|$)} [$last getName]]} {
      lappend problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    if {$chain < 15} {
      lappend lengths $length
    }
    incr seen $length
  }
  set unlinked 0
  foreach inst $flops {
    set enable [[$inst findITerm SCE] getNet]
    while {$enable ne "NULL" && $enable ne $enable_net} {
      set driver ""
      foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      set enable [expr {$driver eq "" ? "NULL" : [$driver getNet]}]
    }
    if {$enable eq "NULL"} {
      incr unlinked
    }
  }
  if {$unlinked} {
    lappend problems "$unlinked scan enables not fed from scan_en"
  }
  if {$seen != [llength $flops]} {
    lappend problems "[llength $flops] scan flops, $seen in chains"
  }
  if {[llength $lengths] == 15} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.05 * $shortest} {
      lappend problems "core chains $shortest to $longest flops, over 5 %"
    }
  }
  check "scan chains" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "16 chains of [llength $flops] flops, core chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"}]
}

if {[catch run_checks message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
