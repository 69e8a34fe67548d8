source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# MACRO EDGE DIODES ON THE ROUTED RESULT
# The diodes at the macro edges go in before global routing
# (flow/scripts/top_tile_antennas.tcl), and every later repair can put a
# buffer between a spot and its diode: on run C6's routed result 29 spots
# had no diode of their net within 40 um, and 15 SRAM inputs, two tile
# inputs and three gates behind tile outputs none at all. This last step
# of the change gives each spot without a diode of its net within
# TOP_DIODE_REACH um a new one (flow/scripts/macro_diodes.tcl), routes the
# changed nets again, and then repairs every net whose cumulative ratio
# check_antennas puts over TOP_ANTENNA_LIMIT.
source [file join [file dirname [info script]] diode_sites.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] antenna_limit.tcl]

proc uncovered_spots {} {
  set bare {}
  foreach spot [macro_diodes::spots] {
    lassign $spot prefix net x0 x1 y name
    if {![macro_diodes::covered $net $x0 $x1 $y $::env(TOP_DIODE_REACH)]} {
      lappend bare $spot
    }
  }
  return $bare
}

remove_fillers
global_route -start_incremental
set before [uncovered_spots]
diode_sites::index $::env(TOP_DIODE_PUSH)
macro_diodes::reset
set added {}
foreach spot $before {
  lassign $spot prefix net x0 x1 y
  # An earlier spot's new diode may stand within reach of this one
  if {![macro_diodes::covered $net $x0 $x1 $y $::env(TOP_DIODE_REACH)]} {
    lappend added [macro_diodes::add $prefix $net $x0 $x1 $y]
  }
}
puts [format "top_eco_diodes: %d spots without a diode within %s um, %d diodes added, the farthest %.2f um from its spot, %d cells pushed by %.2f um at most, %d left to legalization" \
  [llength $before] $::env(TOP_DIODE_REACH) [llength $added] [dict get $macro_diodes::moves farthest] \
  [dict get $macro_diodes::moves pushed] [dict get $macro_diodes::moves largest] [llength $macro_diodes::legalized]]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_10_diodes_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
if {[llength $added] > 0} {
  # Only the diodes left to legalization may move.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $macro_diodes::legalized $inst] < 0} {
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
  # The nets of the new diodes and of the cells pushed aside
  set nets [dict create]
  foreach inst [concat $added [dict keys $diode_sites::moved]] {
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
  puts "top_eco_diodes: [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route {*}$route_args
} else {
  global_route -end_incremental
}

# Nets near the limit (flow/scripts/antenna_limit.tcl)
antenna_repair top_eco_diodes $::env(TOP_ANTENNA_LIMIT) $route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The checks of the result. A failure prints the Tcl trace as well: a first
# trial of this step on run C6's routed result stopped after its filler
# placement with a Tcl error ("expected boolean value but got" a wire) that
# named no command, and the same step on the same input then passed.
if {[catch {
  # Every signal net that has loads must have a wire.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 893 "top_eco_diodes: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
  }

  set after [uncovered_spots]
  puts "top_eco_diodes: [llength $after] spots without a diode within $::env(TOP_DIODE_REACH) um after the step"
  foreach spot $after {
    puts "top_eco_diodes:   [lindex $spot 5]"
  }
  set left [check_antennas -report_file $::env(REPORTS_DIR)/5_10_diodes_antennas.log]
  puts "top_eco_diodes: $left antenna violations"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
} message]} {
  puts $::errorInfo
  error $message
}
