# =============================================================================
# metal_two_drivers.tcl : a change list that drives a net twice
# =============================================================================

# A metal revision change list (flow/metal_eco.tcl reads it) in which a
# spare inverter's output joins its group's tie-high net, which the tie
# already drives. The change step must stop on it.
eco_connect {g_spare[0].u_group.u_inv_0} Y {g_spare[0].u_group.u_tie/HI}
