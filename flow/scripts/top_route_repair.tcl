# AFTER GLOBAL ROUTING
# The repairs of the global-route stage legalize their cells with the soft
# blockages ignored, so logic that lands in the tile channels' repeater
# slots goes back to the band here, and its nets are routed again. Chains of
# rebuffer cells are removed after the tree instead
# (flow/scripts/top_post_cts.tcl), since their removal here failed in runs
# T21 and T22 (flow/scripts/top_rebuffer_chains.tcl).
source [file join [file dirname [info script]] top_channel_cells.tcl]
global_route -start_incremental
set moved [llength [evict_channel_logic]]
if {$moved > 0} {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
global_route -end_incremental
