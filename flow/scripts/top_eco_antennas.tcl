source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# NETS THAT STILL BREAK THE ANTENNA RULE
# The change's antenna rounds protect the pins that break the rule, and the
# route that follows can move the long wire onto another pin: in runs T23
# and T29 net19730 (690 um of Metal2 from its buffer down to eight gates)
# kept a ratio of 485 against 200 after the last round. Every gate input of
# such a net gets a diode beside it, so that no route of the net can leave
# a pin bare, and the net alone is routed again.
set report $::env(REPORTS_DIR)/5_5_antennas_before.log
set count [check_antennas -report_file $report]
set nets {}
set file [open $report r]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    lappend nets $name
  }
}
close $file
if {$count > 0 && [llength $nets] == 0} {
  error "top_eco_antennas: check_antennas found $count violations, and its report names no net"
}
puts "top_eco_antennas: $count violations on [llength $nets] nets: [join $nets {, }]"

if {[llength $nets] > 0} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set diodes 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master getName] eq "sg13g2_antennanp" || [$master isBlock]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "eco_antenna_diode_$diodes"]
      [$diode findITerm A] connect $net
      lassign [[$iterm getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  puts "top_eco_antennas: $diodes diodes on [llength $nets] nets"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_antennas_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set left [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.log]
puts "top_eco_antennas: $left violations after the repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
