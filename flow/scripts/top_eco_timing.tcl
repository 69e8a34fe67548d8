# The routed result of the change, timed at one corner in one mode on its own
# extraction with the project's constraints of that mode and the kit's
# Liberty, which the flat check reads.
source [file join [file dirname [info script]] kit_liberty.tcl]
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set label "top_eco_timing: $mode $corner"
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_route.odb
set spef $::env(OBJECTS_DIR)/5_route_$corner.spef
if {![file exists $spef]} {
  puts "$label: no extraction $spef"
  exit 1
}
read_spef $spef

# With clock_tree_built set, the port budgets count from the clock arrival
# at the registers, as in sign-off.
set clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. sdc grain_analyzer_$mode.sdc]
set_propagated_clock [all_clocks]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 1e29 || $hold >= 1e29} {
  puts "$label: no constrained endpoint"
  exit 1
}
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "%s: setup %s ns (%d endpoints failing), hold %s ns (%d failing), %d slew and %d capacitance violations" \
  $label [sta::format_time $setup 3] $setup_failing [sta::format_time $hold 3] $hold_failing $slew $capacitance]
if {$setup_failing > 0 || $hold_failing > 0 || $slew > 0 || $capacitance > 0} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -violators
  puts "$label: missed"
  exit 1
}
puts "$label: met"
