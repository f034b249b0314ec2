# =============================================================================
# metal_route.tcl : route a metal revision's changed nets alone
# =============================================================================

# The router moves wires of other nets to make way, whatever their wire
# type or keep flag. This session therefore reads the changed design from
# DEF, turns every other net into a special net whose shapes are fixed,
# and routes only the changed nets. Their wires are then copied into the
# changed design, which keeps every other wire as the base layers had it.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_NETLIST_DEF)
set block [ord::get_db_block]

set channel [open $::env(ECO_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel

# =============================================================================
# Held nets
# =============================================================================

set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "metal route: $held nets held with $held_shapes shapes, [llength $changed] nets to route"

# =============================================================================
# Routing
# =============================================================================

set cells_before [llength [$block getInsts]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $::env(ECO_ROUTE_DIR)/route.guide -allow_congestion

# Antennas are cured by bridges to another layer alone, which add no cell
detailed_route -output_drc $::env(ECO_ROUTE_DIR)/route_drc.rpt -verbose 1 \
  {*}$::env(ECO_ROUTE_OPTIONS)

# =============================================================================
# Checks
# =============================================================================

set faults {}
if {[llength [$block getInsts]] != $cells_before} {
  lappend faults "the router added cells"
}

# The router writes its violation report even when it is empty
if {[file exists $::env(ECO_ROUTE_DIR)/route_drc.rpt]} {
  set channel [open $::env(ECO_ROUTE_DIR)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$violations} {
    lappend faults "$violations routing violations"
  }
} else {
  lappend faults "no routing violation report"
}

foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend faults "net $name not routed"
  }
}

check_antennas -report_file $::env(ECO_ROUTE_DIR)/antennas.rpt
set channel [open $::env(ECO_ROUTE_DIR)/antennas.rpt]
set report [read $channel]
close $channel
set antennas [regexp -all -line {^\s*Net:} $report]
if {$antennas} {
  lappend faults "$antennas nets over the antenna ratio"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "metal route: $fault"
  }
  error "metal route: [llength $faults] faults"
}

# Held nets go back to plain nets without wires, so that the DEF holds
# the changed nets' routes alone
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
