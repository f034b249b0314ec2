# =============================================================================
# metal_two_drivers.tcl : a change list that drives a net twice
# =============================================================================

# A metal revision change list (flow/metal_eco.tcl reads it) in which a
# spare inverter's output joins the DROPPED write net, which its own
# inverter already drives. The change step must stop on it.
eco_connect {g_spare[11].u_group.u_inv_0} A {g_spare[11].u_group.u_tie/HI}
eco_connect {g_spare[11].u_group.u_inv_0} Y _05185_
