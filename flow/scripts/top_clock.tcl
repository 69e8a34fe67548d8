source [file join [file dirname [info script]] top_query.tcl]

set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::step_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::top_clock_count 0
set ::sram_done [dict create]

proc refresh_timing {} {
  estimate_parasitics -placement
}

proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's own registers in one clock, clock gates and macros
# left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "moment_tile" || [string match RM_* $master] || [string match *lgcp* $master]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# A new clock buffer at a place, driven from a net, driving a new net
proc add_clock_buffer {master input_net x y} {
  set block [ord::get_db_block]
  set name "clock_structure_$::top_clock_count"
  incr ::top_clock_count
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getName] {
      A { [$inst findITerm A] connect $input_net }
      X { [$inst findITerm X] connect $output_net }
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Input net of the cell that drives a net: one level up the tree
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

proc clock_arrivals {pins} {
  return [lmap pin $pins {pin_arrival $pin}]
}

# Moves every load of a net, but one instance, behind a new step buffer.
# The newest step drives the whole tree below it, so it is a strong buffer,
# and the step that drove the tree before becomes a small one.
set ::root_steps {}
proc add_step_behind {net keep_inst x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $::root_steps [$iterm getInst]] >= 0} {
      [$iterm getInst] swapMaster $::step_master
    }
  }
  set step [add_clock_buffer $::buffer_master $net $x $y]
  lappend ::root_steps $step
  set step_net [[$step findITerm X] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $step && $inst ne $keep_inst} {
      $iterm disconnect
      $iterm connect $step_net
    }
  }
  return $step_net
}

# Inserts a step buffer in front of one input pin
proc add_step_before {iterm x y} {
  set net [$iterm getNet]
  set step [add_clock_buffer $::step_master $net $x $y]
  $iterm disconnect
  $iterm connect [[$step findITerm X] getNet]
}

if {![string is double -strict $::env(TILE_CLOCK_INSERTION)]} {
  utl::error FLW 836 "top_clock: no tile insertion delay (TILE_CLOCK_INSERTION '$::env(TILE_CLOCK_INSERTION)')"
}

# SPREAD LEAVES
# The tree builder left some leaves of the small gated trees serving
# registers hundreds of microns apart: in run T18 one leaf of
# u_cfg.u_slave.data_clk reached from (2058, 854) to (2403, 317) um, and its
# registers saw 464 ps of clock-pin slew at the typical corner (limit
# 150 ps). A leaf whose registers span more than 300 um is split: its
# registers are grouped in squares of 150 um, and each group gets a
# sg13g2_buf_4 at its centre, driven by the leaf. On T19's tree a bound of
# 150 um took in 174 leaves (515 buffers), 300 um took in 36 (107).
# A leaf whose registers lie close together but far from its driver is
# split as well: in run T20 four registers of u_cfg.u_slave.data_clk lay
# 35 um apart and 520 um from their leaf buffer, and saw 312 ps of
# clock-pin slew at the typical corner. On T20's final database 44 clock
# nets reached a register more than 250 um (Manhattan) from their driver,
# which is the bound here.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set split_leaves 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend loads $iterm
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || [llength $loads] < 2} {
    continue
  }
  set xs [lmap iterm $loads {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [iterm_location $iterm] 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  lassign [iterm_location $driver] driver_x driver_y
  set reach [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $driver_x) + abs($y - $driver_y)}}]]
  if {$span <= 300.0 && $reach <= 250.0} {
    continue
  }
  set groups [dict create]
  foreach iterm $loads x $xs y $ys {
    dict lappend groups "[expr {int(floor($x / 150.0))}] [expr {int(floor($y / 150.0))}]" [list $iterm $x $y]
  }
  dict for {square members} $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set buffer [add_clock_buffer $leaf_master $net $cx $cy]
    set buffer_net [[$buffer findITerm X] getNet]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    incr leaf_buffers
  }
  incr split_leaves
}
puts "top_clock: $split_leaves clock leaves spread over more than 300 um or reaching more than 250 um split with $leaf_buffers buffers"

set_propagated_clock [all_clocks]
refresh_timing
set clk_pins [register_clock_pins clk]
set clk_mean [mean [clock_arrivals $clk_pins]]
puts [format "top_clock: %d clk registers, mean arrival %.3f ns after the tree" [llength $clk_pins] $clk_mean]

# TILE TRUNK
# The tiles get a trunk of their own from the clk port, up the free column
# west of the row buffer and east under the tile row, with a buffer every
# TOP_TRUNK_STEP um and a tap in front of each tile's clock pin. The trunk's
# delay is mostly its buffers' own, so they stand far apart.
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set tiles [instances_of moment_tile]
set tile_y [lindex [box_of [lindex $tiles 0]] 1]
set trunk_y [expr {$tile_y - $::env(TOP_MACRO_HALO) - 6}]
set trunk_x [expr {$core_x1 + 8}]
set port [$block findBTerm clk]
set root [$port getNet]
set port_y [ord::dbu_to_microns [[$port getBBox] yMin]]

set tap_points {}
foreach tile $tiles {
  lassign [iterm_location [[$block findInst $tile] findITerm clk]] pin_x pin_y
  lappend tap_points [list $tile $pin_x]
}
set east_x [tcl::mathfunc::max {*}[lmap point $tap_points {lindex $point 1}]]

set trunk_points {}
for {set y [expr {$port_y + 20}]} {$y < $trunk_y} {set y [expr {$y + $::env(TOP_TRUNK_STEP)}]} {
  lappend trunk_points [list $trunk_x $y]
}
for {set x $trunk_x} {$x <= $east_x} {set x [expr {$x + $::env(TOP_TRUNK_STEP)}]} {
  lappend trunk_points [list $x $trunk_y]
}
set trunk_net $root
set trunk_nets {}
set first_trunk ""
foreach point $trunk_points {
  lassign $point x y
  set buffer [add_clock_buffer $::buffer_master $trunk_net $x $y]
  if {$first_trunk eq ""} {
    set first_trunk $buffer
  }
  set trunk_net [[$buffer findITerm X] getNet]
  lappend trunk_nets [list $x $y $trunk_net]
}

# ROOT DRIVER
# The port's assumed driver is a buf_2. While the port also drives the tree
# builder's root nets, the trunk starts on a slow edge, and the tiles'
# arrival read 1.4 ns later than it came out once root steps had taken the
# tree off the port (run T17). A strong buffer at the first trunk buffer
# takes the tree off the port before anything is measured.
lassign [iterm_location [$first_trunk findITerm A]] root_x root_y
set tree_root [add_step_behind $root $first_trunk $root_x $root_y]

# Whether a clock gate lies between a net and the clock's root
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [net_above $net]
  }
  return 0
}


foreach point $tap_points {
  lassign $point tile pin_x
  set source ""
  foreach entry $trunk_nets {
    lassign $entry x y net
    if {$y == $trunk_y && $x <= $pin_x} {
      set source $net
    }
  }
  set tap [add_clock_buffer $::buffer_master $source $pin_x $trunk_y]
  [[$block findInst $tile] findITerm clk] connect [[$tap findITerm X] getNet]
}
refresh_timing

# The earlier tiles get steps in front of their taps until they meet the
# latest one.
set latest [tcl::mathfunc::max {*}[lmap tile $tiles {pin_arrival "$tile/clk"}]]
foreach tile $tiles {
  set tap ""
  foreach iterm [[[[$block findInst $tile] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  lassign [$tap getLocation] tap_x tap_y
  set steps 0
  while {[pin_arrival "$tile/clk"] < $latest - 0.04 && $steps < 16} {
    add_step_before [$tap findITerm A] [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]
    refresh_timing
    incr steps
  }
  puts [format "top_clock: %s clock pin %.3f ns, %d steps" $tile [pin_arrival "$tile/clk"] $steps]
}
set tile_arrival [mean [lmap tile $tiles {pin_arrival "$tile/clk"}]]

# REGISTER TREE DELAY
# The top's registers must see the tiles' arrival plus the tile's own
# insertion delay, so the tree builder's root gets steps behind the port.
set tile_insertion $::env(TILE_CLOCK_INSERTION)
set wanted [expr {$tile_arrival + $tile_insertion}]
set steps 0
set trunk_head $first_trunk
while {[mean [clock_arrivals $clk_pins]] < $wanted - 0.04 && $steps < 24} {
  set tree_root [add_step_behind $tree_root "" $root_x $root_y]
  refresh_timing
  incr steps
}
set clk_mean [mean [clock_arrivals $clk_pins]]
puts [format "top_clock: tiles at %.3f ns with %.3f ns inside, top registers at %.3f ns after %d root steps" \
  $tile_arrival $tile_insertion $clk_mean $steps]

# TRUNK DELAY
# Where the tree builder's registers come later than the tiles' registers,
# the trunk gets steps in front of its first buffer instead, which delay
# every tile alike.
set trunk_steps 0
if {$steps == 0} {
  while {$tile_arrival + $tile_insertion < $clk_mean - 0.04 && $trunk_steps < 24} {
    add_step_before [$trunk_head findITerm A] $root_x $root_y
    refresh_timing
    set tile_arrival [mean [lmap tile $tiles {pin_arrival "$tile/clk"}]]
    set clk_mean [mean [clock_arrivals $clk_pins]]
    incr trunk_steps
  }
  set wanted [expr {$tile_arrival + $tile_insertion}]
  puts [format "top_clock: tiles at %.3f ns after %d trunk steps, their registers at %.3f ns, top registers at %.3f ns" \
    $tile_arrival $trunk_steps $wanted $clk_mean]
}
if {$clk_mean > $wanted + 0.15} {
  utl::warn FLW 835 "top_clock: the top's registers are later than the tiles' by [format %.3f [expr {$clk_mean - $wanted}]] ns"
}

# SRAM CLOCK PINS
# Each SRAM is clocked from the clock tree above the leaf of its capture
# registers, one level up and further while its clock pins come later than
# the earliest of them, or less than TOP_SRAM_CLOCK_LEAD ahead of the
# registers that launch its inputs. The lead covers part of the macro's
# input hold time (about 0.4 ns at the fast corner), which hold buffers in
# the channels between the macros make up for the rest; the write paths
# have about 5 ns to spare. The lead is held small, since the SRAM clock
# pins count in the skew through the hierarchy (at most 0.6 ns).
foreach entry $::top_macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "moment_tile" || [dict exists $::sram_done $inst_name]} {
    continue
  }
  dict set ::sram_done $inst_name 1
  set capture_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend capture_pins "[[$load getInst] getName]/CLK"
      }
    }
  }
  if {[llength $capture_pins] == 0} {
    utl::error FLW 831 "top_clock: $inst_name has no capture registers"
  }
  set launch_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    foreach source [$net getITerms] {
      set master [[$source getInst] getMaster]
      if {[$source isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend launch_pins "[[$source getInst] getName]/CLK"
      }
    }
  }
  set clock_iterms [lmap pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set iterm
  }]
  lassign [iterm_location [lindex $clock_iterms 0]] x y
  set leaf [[[$block findInst [file dirname [lindex $capture_pins 0]]] findITerm CLK] getNet]
  set source [net_above $leaf]
  # Every SRAM's clock is the ungated clk in the RTL, while its capture
  # registers may sit behind a clock gate. The SRAM's source climbs past
  # every gate on its way to the root first: in run T20 three row buffer
  # banks stopped inside a gated branch, and sign-off's gate-level runs and
  # equivalence check failed.
  while {$source ne "NULL" && [behind_gate $source]} {
    set source [net_above $source]
  }
  if {$source eq "NULL"} {
    utl::error FLW 834 "top_clock: no ungated clock net above the capture registers of $inst_name"
  }
  set buffer [add_clock_buffer $::buffer_master $source $x $y]
  foreach iterm $clock_iterms {
    $iterm connect [[$buffer findITerm X] getNet]
  }
  set levels 1
  while {1} {
    refresh_timing
    set sram_arrival [tcl::mathfunc::max {*}[lmap iterm $clock_iterms {pin_arrival [iterm_name $iterm]}]]
    set capture_arrival [tcl::mathfunc::min {*}[clock_arrivals $capture_pins]]
    set launch_arrival [tcl::mathfunc::min {*}[clock_arrivals [concat $launch_pins $capture_pins]]]
    if {($sram_arrival <= $capture_arrival && $sram_arrival <= $launch_arrival - $::env(TOP_SRAM_CLOCK_LEAD)) || $levels >= 8} {
      break
    }
    set above [net_above $source]
    if {$above eq "NULL"} {
      break
    }
    set source $above
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    incr levels
  }
  # A level of the tree is a coarse step: the SRAM's clock then gets buf_2
  # steps while it stays early enough, so that it stands no further ahead
  # of its registers than it must.
  set bound [expr {min($capture_arrival, $launch_arrival - $::env(TOP_SRAM_CLOCK_LEAD))}]
  set fine_steps 0
  while {$sram_arrival < $bound - 0.12 && $fine_steps < 8} {
    lassign [$buffer getLocation] buffer_x buffer_y
    add_step_before [$buffer findITerm A] [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]
    refresh_timing
    set sram_arrival [tcl::mathfunc::max {*}[lmap iterm $clock_iterms {pin_arrival [iterm_name $iterm]}]]
    incr fine_steps
  }
  puts [format "top_clock: %s clock %.3f ns, earliest capture register %.3f ns, earliest launch register %.3f ns, %d levels up, %d steps" \
    $inst_name $sram_arrival $capture_arrival $launch_arrival $levels $fine_steps]
  if {$sram_arrival > $capture_arrival} {
    utl::warn FLW 833 "top_clock: the clock of $inst_name is later than its capture registers"
  }
}

# CONFIGURATION CLOCK
# clk_cfg meets clk only in the configuration block, so its root gets the
# delay that brings its registers to the mean arrival of clk at the
# configuration block's clk registers.
set cfg_core_pins [lsearch -all -inline -glob $clk_pins u_cfg.*]
set cfg_core_mean [mean [clock_arrivals $cfg_core_pins]]
set cfg_pins [register_clock_pins clk_cfg]
set cfg_port [$block findBTerm clk_cfg]
set tree_root [$cfg_port getNet]
set x [expr {[ord::dbu_to_microns [[$cfg_port getBBox] xMax]] + 10}]
set y [ord::dbu_to_microns [[$cfg_port getBBox] yMin]]
set steps 0
while {[mean [clock_arrivals $cfg_pins]] < $cfg_core_mean - 0.04 && $steps < 32} {
  set tree_root [add_step_behind $tree_root "" $x $y]
  refresh_timing
  incr steps
}
puts [format "top_clock: clk at %d configuration registers %.3f ns, clk_cfg at %d registers %.3f ns after %d root steps" \
  [llength $cfg_core_pins] $cfg_core_mean [llength $cfg_pins] [mean [clock_arrivals $cfg_pins]] $steps]

# CONFIGURATION CLOCK BALANCE
# The registers of clk_cfg that no clock gate serves come earlier than the
# gated ones (u_cfg.u_slave.cfg_rvalid 0.522 ns before the mean of the port
# registers in run T18, limit 0.5). They get step buffers as clk's early
# registers do (flow/scripts/clock_balance.tcl), but grouped by clock net
# and by square of 150 um, so that each step buffer stays beside its
# registers: one group a net, as for clk, put a sg13g2_buf_2 in the middle
# of registers 1.8 mm apart in run T20, and u_cfg.u_cfg_reset.stage[0]
# came 0.94 ns late.
proc balance_clock_local {clock tolerance} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sinks [balance_sinks $clock]
  if {[llength $sinks] == 0} {
    utl::error FLW 837 "top_clock: no register clock pins on $clock"
  }
  set arrivals [lmap sink $sinks {get_property [lindex $sink 0] arrival_max_rise}]
  set target [balance_median $arrivals]
  set groups [dict create]
  foreach sink $sinks arrival $arrivals {
    if {$arrival < $target - $tolerance} {
      set iterm [lindex $sink 1]
      lassign [iterm_location $iterm] x y
      dict lappend groups [list [[$iterm getNet] getName] [expr {int(floor($x / 150.0))}] [expr {int(floor($y / 150.0))}]] $sink
    }
  }
  set block [ord::get_db_block]
  set nets [dict create]
  set open [dict keys $groups]
  foreach key $open {
    dict set nets $key [$block findNet [lindex $key 0]]
  }
  set steps 0
  for {set round 0} {$round < 16 && [llength $open] > 0} {incr round} {
    foreach key $open {
      set iterms [lmap sink [dict get $groups $key] {lindex $sink 1}]
      dict set nets $key [balance_step [dict get $nets $key] $iterms]
      incr steps
    }
    estimate_parasitics -placement
    set still {}
    foreach key $open {
      set members [dict get $groups $key]
      set mean [mean [lmap sink $members {get_property [lindex $sink 0] arrival_max_rise}]]
      if {$mean < $target - 0.05} {
        lappend still $key
      }
    }
    set open $still
  }
  set arrivals [lmap sink $sinks {get_property [lindex $sink 0] arrival_max_rise}]
  set sorted [lsort -real $arrivals]
  puts [format "top_clock: %s median %.3f ns, %d groups early, %d step buffers, now %.3f to %.3f ns" \
    $clock $target [dict size $groups] $steps [lindex $sorted 0] [lindex $sorted end]]
  if {[llength $open] > 0} {
    utl::warn FLW 838 "top_clock: [llength $open] groups of $clock still early after 16 steps"
  }
}
balance_clock_local clk_cfg 0.15
