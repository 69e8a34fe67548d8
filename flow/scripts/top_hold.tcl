# HOLD STAGE OF THE ENGINEERING CHANGE
# The change repairs timing on the extraction of the routed flow, with its
# clock steps carried into that extraction by edits
# (flow/scripts/top_branch_balance.tcl). Once the change is routed, the
# steps and the nets it routed again have wires of their own. On run T31
# sign-off's extraction read up to 0.1 ns less hold on a few short paths
# behind stepped branches: the flat check missed by 0.002 ns at
# u_ellipse.origin_slot[3].u_slot.q[0], a shift with no logic between two
# registers. On run T33 a fanout buffer that the change had sized for a
# placement estimate drove 0.22 pF of routed wire in the feeder, and setup
# missed by 0.26 ns there.
#
# This stage reads the routed change as sign-off does (OpenRCX on the
# routed database, its capacitance scaled per corner, extracted in a
# session of its own by flow/scripts/eco_extract.tcl), with the kit's
# Liberty that the flat check reads, repairs slew and capacitance, setup to
# TOP_SETUP_MARGIN and hold to TOP_HOLD_MARGIN at every corner, and routes
# only the nets whose pins changed.
source [file join [file dirname [info script]] kit_liberty.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set margin $::env(TOP_HOLD_MARGIN)
set setup_margin $::env(TOP_SETUP_MARGIN)

proc read_extraction {} {
  foreach corner {slow fast} {
    set spef $::env(OBJECTS_DIR)/5_route_$corner.spef
    if {![file exists $spef]} {
      utl::error FLW 870 "top_hold: no extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_extraction

# Worst slack and the endpoints under the margin, at each corner; register
# endpoints only, since the ports' paths are budgets.
proc hold_report {label} {
  upvar margin margin
  foreach corner {slow fast} {
    set paths [find_timing_paths -corner $corner -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    set under [lmap path $paths {
      if {[get_property [get_property $path endpoint] is_port]} continue
      format %.3f [get_property $path slack]
    }]
    set worst_min [lmap path [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -endpoint_path_count 1] {get_property $path slack}]
    set worst_max [lmap path [find_timing_paths -corner $corner -path_delay max -group_path_count 1 -endpoint_path_count 1] {get_property $path slack}]
    puts [format "top_hold: %s %s setup %.3f hold %.3f, %d register endpoints under %.3f ns of hold" $label $corner \
      [tcl::mathfunc::min {*}$worst_max] [tcl::mathfunc::min {*}$worst_min] [llength $under] $margin]
  }
}

hold_report before

# REBUFFER CHAINS
# The change's setup repair can string rebuffer cells on a path that its
# estimate of the new nets times as fast: in run C3 it put 59 of them on
# the paths into u_ellipse.u_ratio.u_block_2, 4.5 ns of buf_1 cells, and
# this stage read -1.215 ns of setup there. Every rebuffer cell that drives
# nothing but one other rebuffer cell is removed before the incremental
# routing opens (a removal inside it crashed in run T21), and the cell
# that ends each chain has its nets routed again with the repair's cells.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    dict set chained [$inst getName] [[[lindex $loads 0] getInst] getName]
  }
}
set chain_ends [lsort -unique [lmap name [dict values $chained] {
  if {[dict exists $chained $name]} continue
  set name
}]]
puts "top_hold: [dict size $chained] chained rebuffer cells removed, [llength $chain_ends] chains"
if {[dict size $chained] > 0} {
  remove_buffers {*}[dict keys $chained]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# CLOCK STEPS
# Sign-off limits the slew at register clock pins to 150 ps at the typical
# corner. Run C3 read 153.5 ps at seven product registers behind a
# sg13g2_buf_2 step of the tree (clock_balance_89, over 100 um); at the
# slow corner on sign-off's extraction the clock pins that passed read up
# to 0.247 ns. Every sg13g2_buf_1 or sg13g2_buf_2 that drives a clock net
# whose input pins see more than TOP_CLOCK_STEP_SLEW ns at the slow corner
# on this extraction becomes a sg13g2_buf_4. The cells are swapped before the
# fillers go and the estimate is made: swapped after them, the repair below
# stopped on inconsistent parasitics (EST-0104, run C4).
set steps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $::env(TOP_CLOCK_STEP_SLEW)} {
    lappend steps [format "%s %.3f" [$inst getName] $worst]
    replace_cell [$inst getName] sg13g2_buf_4
  }
}
puts "top_hold: [llength $steps] clock steps become sg13g2_buf_4: [join $steps {, }]"

remove_fillers
global_route -start_incremental

# New nets get the placement estimate (the fitted layer values), and every
# routed net its extraction, as in the change itself. The estimate comes
# after the fillers are removed and the incremental routing is opened;
# made before them, it left the parasitics inconsistent and the repair
# stopped (EST-0104, in the first trial of this stage on run T31).
estimate_parasitics -placement
read_extraction

# Setup keeps its margin wherever the hold repair adds delay. Run C3's
# sign-off read 0.625 ns at two SRAM enables that this stage had left
# within the macro's 0.595 ns with a margin of 10%, so slew and
# capacitance keep 20% here. Setup repair keeps every buffer, as in the
# change (GRT-0703 there, run C6).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose

# A hold miss that the repair gives up on (RSZ-0064) gets a delay cell in
# front of its endpoint alone, at either corner.
set mended 0
foreach corner {fast slow} {
  foreach path [find_timing_paths -corner $corner -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_stage_delay_$mended -net_name hold_stage_delay_net_$mended
    puts "top_hold: delay cell in front of [get_full_name $pin]"
    incr mended
  }
}

hold_report after

# Only new and resized cells move in legalization.
set touched [lmap name $chain_ends {$block findInst $name}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    if {$name ni $chain_ends} {
      lappend touched $inst
    }
  } elseif {$name in $chain_ends} {
    continue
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
puts "top_hold: [llength $touched] new or resized cells, [dict size $nets] nets routed again"
global_connect
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_hold_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The nets routed again are short, but antenna rounds follow as in the
# change; nets that still break the rule then are left to the antenna
# stage (flow/scripts/top_eco_antennas.tcl).
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "top_hold: written with [llength $touched] new or resized cells"
