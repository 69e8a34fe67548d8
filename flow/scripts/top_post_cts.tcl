# TOP: TIMING REPAIR AFTER THE CLOCK TREE
# The shared repair after the tree (flow/scripts/post_cts_repair.tcl) runs
# first, with the top's clock structure. Setup repair there strings chains
# of rebuffer cells (62 chained cells in run T22), which are removed
# (flow/scripts/top_rebuffer_chains.tcl) before setup is repaired again.
source [file join [file dirname [info script]] post_cts_repair.tcl]
source [file join [file dirname [info script]] top_rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
}
