# =============================================================================
# reset_out_valid.tcl : out_valid register without its reset
# =============================================================================

# Sourced by the reset check's netlist step, which defines drop_reset.
# The flop is found from the port back through any buffers.
set net  [[[ord::get_db_block] findBTerm out_valid] getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "reset case: out_valid has no driver"
  }
  if {[$driver findITerm RESET_B] ne "NULL"} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
drop_reset $flop
