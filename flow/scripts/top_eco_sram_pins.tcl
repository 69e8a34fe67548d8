source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(OBJECTS_DIR)/5_route_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 880 "top_eco_sram_pins: no extraction $spef"
  }
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] eco_timing.tcl]
eco_timing "top_eco_sram_pins: before the step"

# SRAM PINS
# Nothing routes upright over an SRAM, so a net to a pin on its bottom edge
# can detour round the macro after the last repair has timed it on an
# estimate. Run C4's sign-off read 0.657 ns at the LUT's A_REN (limit
# 0.595 ns), behind a sg13g2_buf_4 some 330 um away, and run C3's 0.625 ns
# at two enables of the row buffer. Every SRAM input whose slew at the slow
# corner on this extraction exceeds TOP_SRAM_PIN_SLEW gets a sg13g2_buf_8
# of its own beside the macro's edge.
set limit $::env(TOP_SRAM_PIN_SLEW)
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_full_name $pin] ne $name} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        dict lappend groups [$net getName] [list $pin $iterm $slew]
      }
    }
  }
}

if {[dict size $groups] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  set count 0
  set report {}
  set touched {}
  dict for {net_name loads} $groups {
    lassign [lindex $loads 0] - iterm -
    set macro [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro yMin] < [$macro yMax] - [$pin_box yMax]} {
      set y [expr {[$macro yMin] - 4000}]
    } else {
      set y [expr {[$macro yMax] + 4000}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins [lmap load $loads {lindex $load 0}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_pin_buffer -net_name sram_pin_net
    foreach load $loads {
      lappend report [format "%s %.3f" [get_full_name [lindex $load 0]] [lindex $load 2]]
    }
    incr count
  }
  foreach inst [$block getInsts] {
    if {[string match sram_pin_buffer* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend touched $inst
    }
  }
  if {[llength $touched] != $count} {
    utl::error FLW 881 "top_eco_sram_pins: $count buffers asked for, [llength $touched] found"
  }
  puts "top_eco_sram_pins: $count buffers for [llength $report] pins over $limit ns: [join $report {, }]"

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
  global_connect
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_sram_pins_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  puts "top_eco_sram_pins: 0 buffers for 0 pins over $limit ns"
}

set left [check_antennas -report_file $::env(REPORTS_DIR)/5_7_sram_pins_antennas.log]
puts "top_eco_sram_pins: $left antenna violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
