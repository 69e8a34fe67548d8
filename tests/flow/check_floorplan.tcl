# TARGETS
set target_utilization 58.0
# The fixed outline (Floorplan and clocking, section Tile outline), in um
set target_die {0 0 596.325 946.06}
set target_core {6.72 7.56 589.44 937.44}
set utilization_tolerance 2.0
set target_top_layer Metal4
set target_supply_layer TopMetal1
set target_chains 4
set target_clock clk

set failures 0

proc check { ok message } {
  global failures
  if { $ok } {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    puts "FAIL setting $name is not set"
    exit 1
  }
  return $::env($name)
}

proc open_block { database path } {
  if { ![file readable $path] } {
    puts "FAIL cannot read $path"
    exit 1
  }
  odb::read_db $database $path
  set chip [$database getChip]
  if { $chip eq "NULL" } {
    puts "FAIL $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

proc cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  return $area
}

proc box_area { box } {
  return [expr { double([$box dx]) * [$box dy] }]
}

proc is_buffer { inst } {
  set cell [[$inst getMaster] getName]
  return [expr { [string match *_buf_* $cell] || [string match *_dlygate* $cell] }]
}

# The pins that a net reaches, through any buffers that the flow added.
proc sinks { net } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The port that drives a pin, through any buffers.
proc source_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] && [is_buffer [$candidate getInst]] } {
        set next [[$candidate getInst] findITerm A]
      }
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# FLOW SETTINGS
set results [setting RESULTS_DIR]
proc same_box { setting target } {
  if { [llength $setting] != 4 } {
    return 0
  }
  foreach a $setting b $target {
    if { ![string is double -strict $a] || abs($a - $b) > 1e-6 } {
      return 0
    }
  }
  return 1
}
check [same_box [setting DIE_AREA] $target_die] \
  "DIE_AREA is {[setting DIE_AREA]}, target {$target_die}"
check [same_box [setting CORE_AREA] $target_core] \
  "CORE_AREA is {[setting CORE_AREA]}, target {$target_core}"
check [expr { [setting MAX_ROUTING_LAYER] eq $target_top_layer }] \
  "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], target $target_top_layer"
set chain_setting [setting SCAN_CHAINS]
check [expr { $chain_setting eq [list $target_clock 0 $target_chains] }] \
  "SCAN_CHAINS is {$chain_setting}, target $target_chains chains of $target_clock from bit 0"
set scan_in_port [setting SCAN_IN_PORT]
set scan_out_port [setting SCAN_OUT_PORT]
set scan_enable_port [setting SCAN_ENABLE_PORT]

# UTILIZATION AT THE START
set start [open_block [odb::dbDatabase_create] \
  [expr { [info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$results/2_floorplan.odb" }]]
set start_utilization [expr { 100.0 * [cell_area $start] / [box_area [$start getCoreArea]] }]
check [expr { abs($start_utilization - $target_utilization) <= $utilization_tolerance }] \
  [format "utilization at the floorplan %.1f%%, target %.0f%% within %.0f points" \
    $start_utilization $target_utilization $utilization_tolerance]

# PLACED TILE
set block [open_block [odb::dbDatabase_create] \
  [expr { [info exists ::env(CHECK_PLACE_ODB)] ? $::env(CHECK_PLACE_ODB) : "$results/3_place.odb" }]]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set placed_utilization [expr { 100.0 * [cell_area $block] / [box_area [$block getCoreArea]] }]
puts [format "INFO placed utilization %.1f%%, die %.2f x %.2f um" $placed_utilization \
  [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]]]
set placed_die [list [$block dbuToMicrons [$die xMin]] [$block dbuToMicrons [$die yMin]] \
  [$block dbuToMicrons [$die xMax]] [$block dbuToMicrons [$die yMax]]]
check [same_box $placed_die $target_die] "placed die {$placed_die}, target {$target_die}"

set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
check [expr { $unplaced == 0 }] "$unplaced unplaced instances"

# PIN SIDES AND LAYERS
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set signal_pins 0
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] != [$die yMin] } {
        lappend misplaced [$bterm getName]
      }
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend too_high [$bterm getName]
      }
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend misplaced [$bterm getName]
  }
}
check [expr { [llength $misplaced] == 0 }] \
  "$signal_pins signal pins, [llength $misplaced] off the south edge [lrange $misplaced 0 4]"
check [expr { [llength $too_high] == 0 }] \
  "[llength $too_high] signal pins above $target_top_layer [lrange $too_high 0 4]"
check [expr { [$block getMaxRoutingLayer] == $top_level }] \
  "routing layers end at level [$block getMaxRoutingLayer], $target_top_layer is $top_level"

# SUPPLY PINS AND GRID
set supply_level [[$tech findLayer $target_supply_layer] getRoutingLevel]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    check 0 "supply pin $name exists"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  check [expr { $layers eq [list $target_supply_layer] }] "supply pin $name on {$layers}"

  set highest 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        set highest [expr { max($highest, [[$wire getTechLayer] getRoutingLevel]) }]
      }
    }
  }
  check [expr { $highest == $supply_level }] "grid of $name reaches level $highest, $target_supply_layer is $supply_level"
}

# SCAN FLOPS AND CLOCK GATES
set scan_flops {}
set plain_flops {}
set gates 0
set gates_off_enable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || ![$master isSequential] } {
    continue
  }
  if { [$master findMTerm GCLK] ne "NULL" } {
    incr gates
    if { [source_port [$inst findITerm SCE]] ne $scan_enable_port } {
      incr gates_off_enable
    }
    continue
  }
  if { [$inst findITerm SCD] eq "NULL" } {
    lappend plain_flops [$inst getName]
  } else {
    lappend scan_flops $inst
  }
}
check [expr { [llength $plain_flops] == 0 }] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
check [expr { $gates > 0 && $gates_off_enable == 0 }] \
  "$gates clock gates, $gates_off_enable with a test enable not from $scan_enable_port"

set enable_missing 0
foreach inst $scan_flops {
  if { [source_port [$inst findITerm SCE]] ne $scan_enable_port } {
    incr enable_missing
  }
}
check [expr { $enable_missing == 0 }] "$enable_missing scan flops with a scan enable not from $scan_enable_port"

# CHAINS
set on_chain {}
set lengths {}
for { set bit 0 } { $bit < $target_chains } { incr bit } {
  set in_name "$scan_in_port\[$bit\]"
  set out_name "$scan_out_port\[$bit\]"
  set in_port [$block findBTerm $in_name]
  if { $in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL" } {
    check 0 "scan ports of chain $bit exist"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set ended 0
  set broken ""
  while { !$ended && $broken eq "" } {
    set next {}
    foreach sink [sinks $net] {
      if { [lindex $sink 0] eq "port" && [lindex $sink 1] eq $out_name } {
        lappend next $sink
      } elseif { [lindex $sink 0] eq "pin" && [lindex $sink 2] eq "SCD" } {
        lappend next $sink
      }
    }
    if { [llength $next] != 1 } {
      set broken "[llength $next] scan successors after $length flops"
    } elseif { [lindex $next 0 0] eq "port" } {
      set ended 1
    } else {
      set inst [lindex $next 0 1]
      if { [dict exists $on_chain [$inst getName]] } {
        set broken "[$inst getName] is reached twice"
      } else {
        dict set on_chain [$inst getName] $bit
        set net [[$inst findITerm Q] getNet]
        incr length
      }
    }
  }
  check [expr { $ended }] "chain $bit from $in_name to $out_name: $length flops $broken"
  lappend lengths $length
}
check [expr { [dict size $on_chain] == [llength $scan_flops] }] \
  "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
if { [llength $lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr { $longest - $shortest <= 1 }] "chain lengths from $shortest to $longest"
}

# VERDICT
if { $failures > 0 } {
  puts "CHECK FLOORPLAN FAIL: $failures failed"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
