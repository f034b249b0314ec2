# =============================================================================
# reset_netlist.tcl : netlist from a DEF or a bad case
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

set source $::env(CHECK_SOURCE)
if {[file extension $source] eq ".def"} {
  read_def $source
} else {
  read_verilog $source
  link_design gubbio_zsu
}

# -----------------------------------------------------------------------------
# Bad case
# -----------------------------------------------------------------------------

# A flop is made again under its name as the same type without a reset
# pin (dfrtp to dfxtp, sdfrtp to sdfxtp), for the cases to call.
proc drop_reset {flop} {
  set block [ord::get_db_block]
  if {[$flop findITerm RESET_B] eq "NULL"} {
    error "reset case: [$flop getName] has no reset pin"
  }
  set plain [string map {dfrtp dfxtp} [[$flop getMaster] getName]]
  set connections {}
  foreach iterm [$flop getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "RESET_B" && [$iterm getNet] ne "NULL"} {
      lappend connections $pin [$iterm getNet]
    }
  }
  set name [$flop getName]
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $plain] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  puts "reset case: $name made $plain, without reset"
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "reset netlist: edited by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

write_verilog $::env(CHECK_NETLIST)
