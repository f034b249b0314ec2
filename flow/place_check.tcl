# =============================================================================
# place_check.tcl : constraints, macros and supplies after global placement
# =============================================================================

# Run on a stage database (LAYOUT_ODB) with the flow's SDC. Prints one line
# per check and exits 1 on any miss. Constraints that match nothing show as
# warnings in the log, which the make recipe counts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(LAYOUT_ODB)] $::env(LAYOUT_STAGE_SDC)

set failures 0

proc verdict {name count detail} {
  global failures
  if {$count == 0} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %d %s" $name $count $detail]
    incr failures
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set setup_lines 0
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} continue
  puts "  $line"
  incr setup_lines
}
verdict "timing setup" $setup_lines "lines from check_setup"

# -----------------------------------------------------------------------------
# Macros inside the core, apart, on the grid
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set bad_macros 0
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!($inside && $on_grid && $fixed)} {
    puts "  [$inst getName]: inside $inside, on grid $on_grid, fixed $fixed"
    incr bad_macros
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr bad_macros
    }
  }
}
if {[llength $macros] != 7} {
  puts "  [llength $macros] macros found, 7 expected"
  incr bad_macros
}
verdict "macros" $bad_macros "of [llength $macros] macros illegal"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
verdict "supply pins" $open_supplies "supply pins unconnected"

set grid_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "  [$net getName]: $message"
    incr grid_faults
  }
}
verdict "power grid" $grid_faults "supply nets broken"

if {$failures > 0} {
  puts "place check: $failures checks failed"
  exit 1
}
puts "place check: all checks passed"
