# =============================================================================
# floorplan_met5.mk : layout settings that the floorplan check must refuse
# =============================================================================

# Signals up to met5 and a placement density over 65%, the rest as built
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.2
export MACRO_PLACE_HALO      = 5.0 5.0
export MACRO_COLUMN_WEST     = u_ring0 u_bank0 u_bank1
export MACRO_COLUMN_EAST     = u_ring1 u_bank2 u_bank3 u_desc
export PLACE_DENSITY         = 0.70
export SCAN_CHAINS           = 16
export SCAN_CHAIN_CFG        = 15
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met5
