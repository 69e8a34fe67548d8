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

# On run T34 the incremental route after the antenna repair left 1,161
# overflows over the LUT's SRAM, where no vertical track exists, so the
# design is then routed again in full and its antennas repaired again.
if {[catch {global_route -end_incremental} message]} {
  puts "top_route_repair: $message"
  puts "top_route_repair: the design is routed again in full"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
  estimate_parasitics -global_routing
}
