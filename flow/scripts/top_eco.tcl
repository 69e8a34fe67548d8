source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(OBJECTS_DIR)/5_3_fillcell.spef

proc report_slack {label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "top_eco: $label $corner $delay slack $slack"
    }
  }
}

report_slack before

# REPAIR
# The repair works on the extracted parasitics, which load the long wires
# of the band far more than the placement and global-route estimates did.
# Sign-off takes the extraction's maximum corner at 1.12 times its
# capacitance, so slew and capacitance get 15% of margin, setup 0.1 ns and
# hold 0.05 ns.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup_margin 0.1 -hold_margin 0.05 -verbose

# A hold miss that the repair gives up on (RSZ-0064) gets a delay cell in
# front of its endpoint alone.
set mended 0
foreach path [find_timing_paths -corner fast -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  puts "top_eco: delay cell in front of [get_full_name $pin]"
  incr mended
}

# TILE CHANNELS
# Legalization after earlier repairs put a few logic cells into the
# repeater slots of the tile channels, which hold repeaters only. They go
# to the band top below their channel.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "moment_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set evicted {}
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y1 [[$west getBBox] yMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x1 || $x >= $x2 || $y < $y1} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    $inst setLocation $x [expr {$y1 - [ord::microns_to_dbu 40]}]
    lappend evicted $inst
  }
}
puts "top_eco: [llength $evicted] logic cells moved out of the tile channels"

# Cells that the repair leaves alone are locked during legalization, so that
# only new, resized and moved cells move.
set touched $evicted
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $evicted $inst] >= 0} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    # A resized register in front of an SRAM pin grew in place.
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# Every net on a new or resized cell is routed again.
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
puts "top_eco: [llength $touched] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# New routes get the antenna repair of the flow's own routing stage.
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
