# TIMING REPAIR AFTER THE CLOCK TREE
# Where the design asks for it (CLOCK_BALANCE), the registers that the tree
# builder left early get step buffers of their own first
# (flow/scripts/clock_balance.tcl); the top's clock structure follows.
# The project's SDC counts the port budgets from the registers' mean clock
# arrival (at_mean_arrival), which reads ::clock_tree_built. With the tree
# built, the constraints are read again so that every port delay refers to
# the propagated clock, and only then is timing repaired.
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}
if {[info exists ::env(CLOCK_STRUCTURE_TCL)]} {
  source $::env(CLOCK_STRUCTURE_TCL)
}
source [file join [file dirname [info script]] clock_fanout.tcl]
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
