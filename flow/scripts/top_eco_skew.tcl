source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(OBJECTS_DIR)/5_route_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 890 "top_eco_skew: no extraction $spef"
  }
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] eco_timing.tcl]
eco_timing "top_eco_skew: before the step"
# The branch balance's procedures read latencies and place steps.
source [file join [file dirname [info script]] top_branch_balance.tcl]

# CLOCK SKEW ON THE ROUTED RESULT
# The branch balance works on the extraction of the routed flow, before the
# change's own nets are routed, and run C4's sign-off read clk's skew
# through the hierarchy at 0.641 ns at the slow corner (limit 0.6 ns). At
# the late end stood four registers behind a split buffer of the change
# (top_eco.tcl, SPREAD CLOCK NETS) some 900 um from its driver, whose wire
# gave the buffer 0.36 ns of input slew (2.795 ns, against 2.694 ns for the
# next sink); at the early end stood five leaves of one gated branch,
# 2.154 to 2.178 ns, whose own gate the branch balance could not step
# since its latest sinks came at 2.62 ns. On this extraction:
# - a leaf whose latest register comes later than the earliest sink by more
#   than TOP_SKEW_WINDOW, and whose driver stands more than TOP_SKEW_FAR um
#   from the driver of its own input, hands its registers to the nearest
#   leaf driver of the same gated clock within TOP_SKEW_REACH um that is
#   at least 0.15 ns earlier and stays within the kit's fanout of 8, and
#   its driver is removed;
# - a leaf whose latest register comes earlier than the latest sink by more
#   than TOP_SKEW_WINDOW gets a sg13g2_buf_2 step in front of its driver,
#   up to three rounds.
# The tiles' registers count as their clock pin's latency plus
# TOP_TILE_CLOCK_INSIDE.
set window $::env(TOP_SKEW_WINDOW)
set far [expr {$::env(TOP_SKEW_FAR) * 1000}]
set reach [expr {$::env(TOP_SKEW_REACH) * 1000}]
lassign $::env(TOP_TILE_CLOCK_INSIDE) inside_min inside_max

proc skew_is_tree {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc skew_is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

# The first cell above a net that is not a buffer or inverter: a clock gate,
# or "" for the port
proc skew_root {net} {
  while {1} {
    set driver [branch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![skew_is_tree [$inst getMaster]]} {
      return [$inst getName]
    }
    set net [[branch_input $inst] getNet]
  }
}

# Slow-corner latency of clk at an instance pin, or "" where clk does not
# reach it
proc skew_latency {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc skew_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc skew_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaves of the top's clock trees: nets driven by a buffer or inverter whose
# loads are registers alone, each as {net driver registers}
proc skew_latest {registers} {
  set values [lmap iterm $registers {skew_latency $iterm}]
  if {"" in $values} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

proc skew_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [branch_driver $net]
    if {$driver eq "NULL" || ![skew_is_tree [[$driver getInst] getMaster]]} {
      continue
    }
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {[skew_is_register [[$iterm getInst] getMaster]]} {
        lappend registers $iterm
      } else {
        incr other
      }
    }
    if {$other == 0 && [llength $registers] > 0} {
      lappend leaves [list $net $driver $registers]
    }
  }
  return $leaves
}

# Earliest and latest sink of clk: the top's registers and SRAMs, and the
# tiles' registers
proc skew_span {} {
  global inside_min inside_max
  sta::worst_slack_cmd max
  set low ""
  set high ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "moment_tile"} {
      set pin [skew_latency [$inst findITerm clk]]
      if {$pin eq ""} {
        set driver [branch_driver [[$inst findITerm clk] getNet]]
        set pin [skew_latency $driver]
      }
      set values [list [expr {$pin + $inside_min}] [expr {$pin + $inside_max}]]
    } elseif {[skew_is_register $master] || [string match RM_* [$master getName]]} {
      set values {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
          set value [skew_latency $iterm]
          if {$value ne ""} {
            lappend values $value
          }
        }
      }
    } else {
      continue
    }
    foreach value $values {
      if {$low eq "" || $value < [lindex $low 0]} {
        set low [list $value [$inst getName]]
      }
      if {$high eq "" || $value > [lindex $high 0]} {
        set high [list $value [$inst getName]]
      }
    }
  }
  return [list $low $high]
}

proc skew_report {label} {
  lassign [skew_span] low high
  puts [format "top_eco_skew: %s: clk %.3f ns at %s to %.3f ns at %s, skew %.3f ns" $label {*}$low {*}$high \
    [expr {[lindex $high 0] - [lindex $low 0]}]]
  return [list [lindex $low 0] [lindex $high 0]]
}

lassign [skew_report "before"] low high
# The incremental global route starts before the edits, so that it takes
# every new net: in run C5's first pass it started after them, and a step
# whose place was already legal, and so was not moved by the legalization,
# kept its new net without guides, and the net stayed unrouted (open at
# sign-off) while the router reported no violation.
remove_fillers
global_route -start_incremental
set touched_nets [dict create]
set touched_insts {}

# LATE LEAVES BEHIND A LONG WIRE
set moved 0
foreach leaf [skew_leaves] {
  lassign $leaf net driver registers
  set latest [skew_latest $registers]
  if {$latest eq "" || $latest <= $low + $window} {
    continue
  }
  set driver_inst [$driver getInst]
  set input_net [[branch_input $driver_inst] getNet]
  set upstream [branch_driver $input_net]
  if {$upstream eq "NULL" || [skew_distance [$driver_inst getLocation] [[$upstream getInst] getLocation]] <= $far} {
    continue
  }
  set root [skew_root $net]
  set center [skew_center $registers]
  set best ""
  foreach other [skew_leaves] {
    lassign $other other_net other_driver other_registers
    if {$other_net eq $net} {
      continue
    }
    set distance [skew_distance [[$other_driver getInst] getLocation] $center]
    if {$distance > $reach || [llength $other_registers] + [llength $registers] > 8} {
      continue
    }
    if {[skew_root $other_net] ne $root} {
      continue
    }
    set other_latency [skew_latency $other_driver]
    if {$other_latency eq "" || $other_latency > $latest - 0.15} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $other_net $distance $other_latency]
    }
  }
  if {$best eq ""} {
    puts [format "top_eco_skew: leaf %s (%.3f ns) has no earlier leaf of %s within reach" [$net getName] $latest $root]
    continue
  }
  lassign $best target distance target_latency
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $target
  }
  puts [format "top_eco_skew: %d registers of %s (%.3f ns) moved to %s (driver at %.3f ns, %.0f um away); %s removed" \
    [llength $registers] [$net getName] $latest [$target getName] $target_latency [expr {$distance / 1000.0}] [$driver_inst getName]]
  [branch_input $driver_inst] disconnect
  odb::dbInst_destroy $driver_inst
  odb::dbNet_destroy $net
  dict set touched_nets [$target getName] 1
  dict set touched_nets [$input_net getName] 1
  incr moved
}
lassign [skew_report "after $moved moves"] low high

# EARLY LEAVES
set steps 0
for {set round 0} {$round < 3} {incr round} {
  set stepped 0
  foreach leaf [skew_leaves] {
    lassign $leaf net driver registers
    set latest [skew_latest $registers]
    if {$latest eq "" || $latest >= $high - $window} {
      continue
    }
    set input [branch_input [$driver getInst]]
    set input_net [$input getNet]
    branch_step $input
    set step [[branch_driver [$input getNet]] getInst]
    lappend touched_insts $step
    dict set touched_nets [$input_net getName] 1
    dict set touched_nets [[$input getNet] getName] 1
    puts [format "top_eco_skew: step %s in front of %s (%d registers, latest %.3f ns)" [$step getName] \
      [[$driver getInst] getName] [llength $registers] $latest]
    incr stepped
  }
  incr steps $stepped
  lassign [skew_report "after step round [expr {$round + 1}] ($stepped steps)"] low high
  if {$stepped == 0} {
    break
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ROUTING
if {[dict size $touched_nets] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched_insts $inst] < 0} {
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
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 891 "top_eco_skew: touched net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_8_skew_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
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
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}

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
  utl::error FLW 892 "top_eco_skew: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
puts "top_eco_skew: $moved leaves moved, $steps steps, [dict size $touched_nets] nets routed again"

set left [check_antennas -report_file $::env(REPORTS_DIR)/5_8_skew_antennas.log]
puts "top_eco_skew: $left antenna violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
