# AFTER GLOBAL ROUTING
# The repairs of the global-route stage legalize their cells with the soft
# blockages ignored, so logic that lands in the tile channels' repeater
# slots goes back to the band here, and its nets are routed again.
source [file join [file dirname [info script]] top_channel_cells.tcl]
global_route -start_incremental
if {[llength [evict_channel_logic]] > 0} {
  detailed_placement
}
global_route -end_incremental
