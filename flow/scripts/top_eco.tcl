# The standard cells are timed with the kit's Liberty (flow/scripts/kit_liberty.tcl).
source [file join [file dirname [info script]] kit_liberty.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_fillcell_$corner.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      # One path a group comes back, so the worst of them is the figure.
      set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slacks [lmap path $paths {get_property $path slack}]
      set slack [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts "top_eco: $label $corner $delay slack $slack"
    }
  }
}

report_slack before

# REPAIR
# The repair works on the extracted parasitics, with the margins given at
# repair_timing below.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# TEST MODE TREE
# test_mode is held at 0 by case analysis in the flow's constraints, so the
# port buffering and the resizer leave its net alone, and the port's own
# driver drove the whole net, from the south edge to the four tiles' pins
# (2.86 ns of slew at global routing in run T18, 3.71 ns at sign-off in
# T15). The net gets a strong buffer at the port and one buffer beside each
# tile pin, which also drives the tile-edge diode there.
proc add_signal_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set test_net [$block findNet test_mode]
set test_port [lindex [$test_net getBTerms] 0]
set port_box [$test_port getBBox]
set root [add_signal_buffer test_mode_root sg13g2_buf_8 $test_net \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}] [expr {[$port_box yMax] / 1000.0 + 15.0}]]
set root_net [[$root findITerm X] getNet]
set tile_pins {}
foreach iterm [$test_net getITerms] {
  if {[$iterm getInst] eq $root} {
    continue
  }
  $iterm disconnect
  $iterm connect $root_net
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  }
}
foreach pin $tile_pins {
  lassign [iterm_center $pin] pin_x pin_y
  set leaf [add_signal_buffer "test_mode_[[$pin getInst] getName]" sg13g2_buf_4 $root_net $pin_x [expr {$pin_y - 30.0}]]
  set leaf_net [[$leaf findITerm X] getNet]
  foreach iterm [$root_net getITerms] {
    lassign [iterm_center $iterm] x y
    if {$iterm eq $pin || ([[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" && abs($x - $pin_x) < 10.0 && abs($y - $pin_y) < 40.0)} {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}
puts "top_eco: test_mode buffered at its port and at [llength $tile_pins] tile pins"

# SPREAD CLOCK NETS
# A clock net whose registers lie far apart gives them a slow edge. The
# clock structure splits leaves of that kind before routing, but only
# leaves that drive registers alone; in run T20 a clock net also drove
# registers up to 1.9 mm apart. Here the registers of every clock net that
# span more than 300 um are grouped in squares of 150 um, and each group
# gets a sg13g2_buf_4 at its centre, driven by the net (8 nets and 22
# buffers in T20). A net whose registers lie more than 250 um from its
# driver is split in the same way, since its wire alone gave four
# registers of u_cfg.u_slave.data_clk 312 ps of clock-pin slew at the
# typical corner in T20 (limit 150 ps).
set spread_nets 0
set spread_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lassign [iterm_center $iterm] x y
      lappend registers [list $iterm $x $y]
    }
  }
  if {[llength $registers] == 0 || $driver eq ""} {
    continue
  }
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  lassign [iterm_center $driver] driver_x driver_y
  set reach [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $driver_x) + abs($y - $driver_y)}}]]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= 300.0 && $reach <= 250.0} {
    continue
  }
  set squares [dict create]
  foreach register $registers {
    lassign $register iterm x y
    dict lappend squares "[expr {int(floor($x / 150.0))}] [expr {int(floor($y / 150.0))}]" $register
  }
  dict for {square members} $squares {
    set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set buffer [add_signal_buffer "eco_clock_$spread_buffers" sg13g2_buf_4 $net $cx $cy]
    set buffer_net [[$buffer findITerm X] getNet]
    $buffer_net setSigType CLOCK
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $buffer_net
    }
    incr spread_buffers
  }
  incr spread_nets
}
puts "top_eco: $spread_nets clock nets with registers over more than 300 um or more than 250 um from their driver split with $spread_buffers buffers"

# Every branch of clk is brought into a window that holds the tiles'
# registers (flow/scripts/top_branch_balance.tcl). Its steps come before
# the port balance, which then sees clk's new mean.
source [file join [file dirname [info script]] top_branch_balance.tcl]
balance_clock_branches $::env(TOP_BRANCH_WINDOW) $::env(TOP_TILE_CLOCK_INSIDE) 6 eco_reannotate

# clk_cfg's port registers are brought within 0.4 ns of its mean arrival
# (sign-off's limit 0.5 ns) by step buffers on its early registers
# (flow/scripts/top_port_balance.tcl); clk's are reported only, since
# moving the mean of its 5,966 registers would take thousands of steps.
# The steps come before the placement estimate below, which gives their
# nets parasitics; made after it, they left the estimate inconsistent and
# the repair stopped (EST-0104).
source [file join [file dirname [info script]] top_port_balance.tcl]
balance_port_registers clk_cfg slow 0.4
balance_port_registers clk slow 0.5 0

# The stages before routing repair slew and capacitance on wire estimates
# fitted to the extraction, and T18's sign-off run found six pins over the
# slew limit and one over the capacitance limit, all on the configuration
# block's nets. The change repairs those on the extraction itself with 10%
# of margin. On T15, whose estimates were far lower, the same repair
# inserted 191 buffers and made the top worse (run T16).
# With the extraction alone, the resizer has no parasitics for the nets that
# it creates (EST-0027, wire load models): in run T20 it put sg13g2_buf_1
# cells in front of nets 1.3 mm long, and sign-off found three of them over
# the 300 fF capacitance limit. The placement estimate (the fitted layer
# values) is made first, so that every new net is estimated, and the
# extraction is read again over it for the nets that it holds; on T20's
# database the repair then found the same 17 violations and chose
# sg13g2_buf_8 for the long nets. The extraction read here carries the
# branch balance's edits.
eco_reannotate
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The flow and sign-off time the standard cells with the platform's copy of
# the kit's Liberty (revision 0.1.3), the flat check with the kit's own
# (revision 0.1.4), whose delays are some 2% longer (one path of run T23:
# 7.400 ns against 7.241 ns from clock pin to data pin). The flat check
# missed setup by 0.058 ns at 4 endpoints whose top-level slack was
# 0.13 ns or more at sign-off, so the change repairs setup to 0.25 ns of
# margin. Hold is repaired to TOP_HOLD_MARGIN, because the hold stage
# repairs it again on the kit's Liberty and the routed change's extraction.
# The repair keeps every buffer: removing one inside the incremental global
# route left a net whose routing reached no segment at a pin, and the
# change stopped (GRT-0703, run C6).
repair_timing -setup_margin 0.25 -hold_margin $::env(TOP_HOLD_MARGIN) -skip_buffer_removal -verbose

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

report_slack after

# Logic in the tile channels' repeater slots goes back to the band.
source [file join [file dirname [info script]] top_channel_cells.tcl]
set evicted [evict_channel_logic]

# Cells that the repair leaves alone are locked during legalization, so that
# only new, resized and moved cells move.
set touched $evicted
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $evicted $inst] >= 0} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    # A resized capture register in front of an SRAM pin is FIRM, so the
    # legalizer left it on its neighbour (run T28): it may move now.
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The flow's own displacement bound: with the default one, a cell of run
# T28's change found no legal place and stayed on another.
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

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

# Nets routed again can break the antenna rule (two nets in run T15), so
# the change repairs antennas as the flow's routing stage does. In run T23
# two rounds left net20983 at a Metal2 ratio of 494.65 (limit 200), a net
# of 690 um from its buffer down to eight gates: the diodes of a round
# serve the pins that break the rule then, and the route that follows can
# put the long wire on another pin. The repair now takes a 20% margin, so
# that pins near the limit get diodes too, and runs three rounds at most.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
