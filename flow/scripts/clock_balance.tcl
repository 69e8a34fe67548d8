# CLOCK BALANCE
# The tree builder runs without its latency balancing (-no_insertion_delay),
# which had put chains of sg13g2_buf_16 delay buffers above the clock gates:
# 47 in each tile and 93 at the top, 6.4 of the 16.3 mW that the stalled
# design burns in standard cells (run T15). Without them, the registers
# that no clock gate serves, and the single registers behind a gate without
# a tree, are early. Here each such group gets a chain of small step buffers
# of its own, between its clock net and its clock pins, until its mean
# arrival comes within 0.05 ns of the median of all registers in the clock.
# A group counts as early 0.15 ns before the median: on the tile's tree, a
# bound of 0.1 ns took in 898 registers on 169 nets (233 step buffers, as
# much switched capacitance as the delay buffers), 0.15 ns took 37 on 16
# (68 step buffers). Clock gates, macros and the tiles are left alone.
set ::balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::balance_count 0

# Register clock pins of a clock, as pairs of the timer's pin and the
# database's ITerm
proc balance_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    lappend sinks [list $pin $iterm]
  }
  return $sinks
}

proc balance_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A step buffer between a net and some of its sink pins
proc balance_step {net iterms} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  set name "clock_balance_$::balance_count"
  incr ::balance_count
  set inst [odb::dbInst_create $block $::balance_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc balance_clock {clock tolerance} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sinks [balance_sinks $clock]
  if {[llength $sinks] == 0} {
    utl::error FLW 850 "clock_balance: no register clock pins on $clock"
  }
  set arrivals [lmap sink $sinks {get_property [lindex $sink 0] arrival_max_rise}]
  set target [balance_median $arrivals]

  # Groups of early pins by their clock net
  set groups [dict create]
  foreach sink $sinks arrival $arrivals {
    if {$arrival < $target - $tolerance} {
      dict lappend groups [[[lindex $sink 1] getNet] getName] $sink
    }
  }
  set early 0
  dict for {net_name iterms} $groups {
    incr early [llength $iterms]
  }
  puts [format "clock_balance: %s median %.3f ns over %d registers; %d registers on %d nets earlier than %.3f ns" \
    $clock $target [llength $sinks] $early [dict size $groups] [expr {$target - $tolerance}]]

  # One step a round for every group still early, at most 16 rounds
  set block [ord::get_db_block]
  set open [dict keys $groups]
  set nets [dict create]
  foreach net_name $open {
    dict set nets $net_name [$block findNet $net_name]
  }
  for {set round 0} {$round < 16 && [llength $open] > 0} {incr round} {
    foreach net_name $open {
      set iterms [lmap sink [dict get $groups $net_name] {lindex $sink 1}]
      dict set nets $net_name [balance_step [dict get $nets $net_name] $iterms]
    }
    estimate_parasitics -placement
    set still {}
    foreach net_name $open {
      set mean 0.0
      foreach sink [dict get $groups $net_name] {
        set mean [expr {$mean + [get_property [lindex $sink 0] arrival_max_rise]}]
      }
      set mean [expr {$mean / [llength [dict get $groups $net_name]]}]
      if {$mean < $target - 0.05} {
        lappend still $net_name
      }
    }
    set open $still
  }
  if {[llength $open] > 0} {
    utl::warn FLW 851 "clock_balance: [llength $open] groups still early after 16 steps"
  }
  set arrivals [lmap sink $sinks {get_property [lindex $sink 0] arrival_max_rise}]
  set sorted [lsort -real $arrivals]
  puts [format "clock_balance: %s after %d step buffers: %.3f to %.3f ns, median %.3f ns" \
    $clock $::balance_count [lindex $sorted 0] [lindex $sorted end] [balance_median $arrivals]]
}

balance_clock clk 0.15
