# =============================================================================
# metal_trial.tcl : a change list that rewires two spare inverters
# =============================================================================

# A metal revision change list (flow/metal_eco.tcl reads it) that changes
# no function: group 0's first inverter moves from its tie's LO output to
# HI and drives the second, whose output stays free. eco-cases runs the
# revision steps on it, and their bad inputs against its results.
eco_connect {g_spare[0].u_group.u_inv_0} A {g_spare[0].u_group.u_tie/HI}
eco_connect {g_spare[0].u_group.u_inv_0} Y eco_trial
eco_connect {g_spare[0].u_group.u_inv_1} A eco_trial
