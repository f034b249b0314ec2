# =============================================================================
# scan_swap.tcl : flip-flops replaced by their scan twins
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

source [file dirname [file normalize [info script]]]/spares.tcl
release_spares {__(df|sdlclkp)}

# sky130's scan twin of each flop carries an s in front (dfrtp to sdfrtp,
# edfxtp to sedfxtp), with the same pins plus SCD and SCE. The twin has
# more pins, so the instance is made anew under its old name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {__(e?)df} $name {__s\1df} scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin of $name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped"

# Exceptions on the old instances went with them, so the constraints are
# read again for the new ones.
read_sdc $::env(LAYOUT_SDC)
