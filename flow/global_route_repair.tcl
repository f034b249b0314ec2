# =============================================================================
# global_route_repair.tcl : design and timing repair on global routes
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/hold_repair.tcl
source $flow_dir/spares.tcl

# Design repair
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup, then hold with the kit's hold cells
estimate_parasitics -global_routing
repair_setup $::env(GRT_SETUP_SLACK_MARGIN)
repair_hold $::env(GRT_HOLD_SLACK_MARGIN)
global_route -start_incremental
puts "global_route_repair: [place_revision_ties] revision ties beside their readers again"
detailed_placement
global_route -end_incremental

source $flow_dir/antennas.tcl

# Spare outputs keep met1 and met2 free for a metal revision
reserve_spare_access
