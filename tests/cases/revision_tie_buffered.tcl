# =============================================================================
# revision_tie_buffered.tcl : a buffer between a revision tie and its gate
# =============================================================================

# Deliberate bad input for the floorplan check: bit 9's tie drives a new
# buffer, which drives the read multiplexer, so the revision ties check
# must fail
set block [ord::get_db_block]
set net [$block findNet {u_regs.revision\[9\]}]
set tie [$block findInst {u_regs.u_revision.g_bit\[9\].u_tie}]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
if {$net eq "NULL" || $tie eq "NULL" || $master eq "NULL"} {
  error "revision bit 9, its tie or the buffer master not found"
}
set buffer [odb::dbInst_create $block $master revision_case_buffer]
set buffered [odb::dbNet_create $block revision_case_net]
foreach iterm [$net getITerms] {
  if {[$iterm getInst] ne $tie} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
lassign [$tie getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
