# SETUP ON THE ROUTED RESULT
# The hold stage times the nets that it routes on the placement estimate,
# which read 0.2 to 0.3 ns better than their extraction on run C8, and the
# skew step moves clock leaves after it. This step repairs setup on the
# extraction of the last step's result by sizing and pin swaps only, so
# that the wires stay where they are and the extraction holds, and routes
# only the nets of the changed cells again.
source [file join [file dirname [info script]] kit_liberty.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] antenna_limit.tcl]

proc read_extraction {} {
  foreach corner {slow fast} {
    set spef $::env(OBJECTS_DIR)/5_route_$corner.spef
    if {![file exists $spef]} {
      utl::error FLW 900 "top_eco_setup: no extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_extraction
eco_timing "top_eco_setup: before"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_extraction
# A margin of 0.1 ns covers the 2% by which the kit's Liberty reads slower
# than sign-off's copy on paths of this length.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
eco_timing "top_eco_setup: after, on the extraction"

# Only the resized cells move in legalization.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts "top_eco_setup: $name [dict get $before $name] to [[$inst getMaster] getName]"
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "top_eco_setup: [llength $touched] resized cells, [dict size $nets] nets routed again"
global_connect
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_11_setup_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
if {[dict size $nets] > 0} {
  detailed_route {*}$route_args
}
antenna_repair top_eco_setup $::env(TOP_ANTENNA_LIMIT) $route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set left [check_antennas]
puts "top_eco_setup: $left antenna violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
