# AFTER GLOBAL ROUTING
# The repairs of the global-route stage legalize their cells with the soft
# blockages ignored, so logic that lands in the tile channels' repeater
# slots goes back to the band here, and its nets are routed again. Chains of
# rebuffer cells that setup repair left are removed, and setup is repaired
# once more on the global route.
source [file join [file dirname [info script]] top_channel_cells.tcl]
source [file join [file dirname [info script]] top_rebuffer_chains.tcl]
global_route -start_incremental
set moved [llength [evict_channel_logic]]
set removed [remove_rebuffer_chains]
if {$moved + $removed > 0} {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
global_route -end_incremental
if {$removed > 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper -setup
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
