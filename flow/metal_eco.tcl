# =============================================================================
# metal_eco.tcl : netlist change of a metal revision, on spare cells
# =============================================================================

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl

# =============================================================================
# Edits
# =============================================================================

# The database escapes the brackets of names that came from the netlist
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [$::block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# A net is named, given as INSTANCE/PIN for the net on that pin, or made
# anew under a name that starts with eco_
proc eco_net {spec} {
  if {[regexp {^(.+)/([A-Z0-9_]+)$} $spec -> inst_name pin]} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
      error "metal eco: no net on $spec"
    }
    return $net
  }
  set net [$::block findNet [eco_name $spec]]
  if {$net eq "NULL"} {
    set net [$::block findNet $spec]
  }
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $spec]} {
    error "metal eco: no net $spec"
  }
  return [odb::dbNet_create $::block $spec]
}

# Kept instances and nets are released for the edit and kept again after
proc eco_connect {inst_name pin spec} {
  set iterm [eco_iterm $inst_name $pin]
  set inst  [$iterm getInst]
  set net   [eco_net $spec]
  set old   [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    if {[$old isDoNotTouch]} {
      dict set ::kept_nets [$old getName] 1
      $old setDoNotTouch 0
    }
  }
  if {[$inst isDoNotTouch]} {
    dict set ::kept_insts [$inst getName] 1
    $inst setDoNotTouch 0
  }
  if {[$net isDoNotTouch]} {
    dict set ::kept_nets [$net getName] 1
    $net setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
  dict set ::changed_pins "[$inst getName]/$pin" [list [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

set changed_nets [dict create]
set changed_pins [dict create]
set kept_insts   [dict create]
set kept_nets    [dict create]
set removed_nets [dict create]

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    lappend states [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
  }
  return $states
}
set cells_before [cell_states]

source $::env(ECO_CHANGES)

foreach name [dict keys $kept_insts] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $kept_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# =============================================================================
# Checks
# =============================================================================

# A metal revision adds, removes, moves and resizes no cell
set faults {}
if {[cell_states] ne $cells_before} {
  lappend faults "cells added, removed, moved or resized"
}

# A spare output's own net is left empty when the output joins a new net,
# and is removed
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    dict set removed_nets $name 1
  }
}

# Each changed net has one driver and at least one load, unless its
# driver is a spare or revision tie output that the change has left free
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0 && [llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    if {[spare_group_of $driver] ne "" || [is_revision_tie $driver]} continue
  }
  if {[llength $drivers] != 1 || $loads == 0} {
    lappend faults "net $name has [llength $drivers] drivers and $loads loads"
  }
}

# No spare input is left open
foreach inst [$block getInsts] {
  if {[spare_group_of [$inst getName]] eq ""} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "open input [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "metal eco: $fault"
  }
  error "metal eco: [llength $faults] faults in the change"
}

# =============================================================================
# Reserved access
# =============================================================================

# The obstructions that kept met1 and met2 free over a spare or revision
# tie output go where the change now takes that output. Those over the
# outputs that stay free are kept for later revisions.
set opened 0
foreach name [dict keys $changed_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] || [free_output $iterm]} continue
    if {[spare_group_of $inst_name] eq "" && ![is_revision_tie $inst_name]} continue
    set pin [$iterm getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin]
          && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]} {
        odb::dbObstruction_destroy $obstruction
        incr opened
      }
    }
  }
}

puts "metal eco: $opened reserved obstructions opened"

# =============================================================================
# Results
# =============================================================================

# The changed nets lose their wires, to be routed anew
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel

# Spare cells used, with their places, and each pin moved
set channel [open $::env(ECO_REPORT) w]
puts $channel [format "%-40s %-28s %9s %9s" instance cell x_um y_um]
set used {}
foreach pin [dict keys $changed_pins] {
  set inst_name [file dirname $pin]
  if {[spare_group_of $inst_name] ne "" && $inst_name ni $used} {
    lappend used $inst_name
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach inst_name [lsort -dictionary $used] {
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  puts $channel [format "%-40s %-28s %9.2f %9.2f" $inst_name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel ""
puts $channel [format "%-40s %-24s %s" pin from to]
foreach pin [lsort -dictionary [dict keys $changed_pins]] {
  lassign [dict get $changed_pins $pin] from to
  puts $channel [format "%-40s %-24s %s" $pin $from $to]
}
close $channel

puts "metal eco: [llength $used] spare cells used, [dict size $changed_pins] pins moved, [dict size $changed_nets] nets to route, [dict size $removed_nets] empty nets removed"
write_def $::env(ECO_NETLIST_DEF)
