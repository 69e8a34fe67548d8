source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# BUFFERS AT LARGER SIZE
# A pin can still break the antenna rule beside its diode when the route
# joins the diode only above the long wire: in run C3 the input of a buf_2
# on net7164 kept a Metal2 ratio of 243 against 200 after the antenna
# stage. A buffer at such a pin is replaced by sg13g2_buf_8, whose gate
# area is 3.4 times as large, and its nets are routed again.
set report $::env(REPORTS_DIR)/5_6_buffers_before.log
set count [check_antennas -report_file $report]
set buffers {}
set pin ""
set file [open $report r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\((\S+)\)} $line -> inst_name master_name]} {
    set pin [list $inst_name $master_name]
  } elseif {[string match *VIOLATED* $line]} {
    if {$pin eq ""} {
      error "top_eco_buffers: a violation in $report has no pin before it"
    }
    lassign $pin inst_name master_name
    if {[regexp {^sg13g2_buf_[124]$} $master_name]} {
      dict set buffers $inst_name 1
    }
  }
}
close $file
puts "top_eco_buffers: $count violations, [dict size $buffers] of them at buffers"

if {[dict size $buffers] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set routed {}
  foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    replace_cell $name sg13g2_buf_8
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend routed [$net getName]
      }
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  puts "top_eco_buffers: [join [dict keys $buffers] {, }] at size 8, nets [join $routed {, }] routed again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_buffers_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set left [check_antennas -report_file $::env(REPORTS_DIR)/5_6_buffers.log]
puts "top_eco_buffers: $left violations after the repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
