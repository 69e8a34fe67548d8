# SESSION
read_db $::env(BRANCH_ODB)
foreach lib $::env(BRANCH_LIBS) {
  read_liberty $lib
}
read_sdc $::env(BRANCH_SDC)
read_spef $::env(BRANCH_SPEF)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]

proc latency {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq "" || ![string is double -strict [get_property $pin arrival_max_rise]]} {
    error "clock_branches: no arrival at $pin_name"
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Half perimeter of a net's pins, as a measure of its wire
proc wire_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# Levels of buffers between the clock port and a pin, and the clock gates on the way
proc path_up {iterm} {
  set levels 0
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      lappend gates [$inst getName]
    } else {
      incr levels
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [list $levels $gates [$net getName]]
}

# Every sink below a net, with its levels below the net, and the buffers and wire on the way
proc walk_down {net depth} {
  upvar 1 sinks sinks buffers buffers wire wire
  set wire [expr {$wire + [wire_length $net]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *lgcp* $name]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
      continue
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      incr buffers
      set below [[$inst findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]] getNet]
      if {$below eq "NULL"} {
        continue
      }
      walk_down $below [expr {$depth + 1}]
    }
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

set out [open $::env(BRANCH_OUT) w]
puts $out [join {kind name sinks levels_to_gate gate_input_ns levels_below buffers_below hpwl_below_um min_ns mean_ns max_ns} \t]

# CLOCK GATES
set gated {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [path_up $clock_pin] levels gates root
  if {$root ne "clk"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  set buffers 0
  set wire 0.0
  walk_down $gated_net 0
  if {[llength $sinks] == 0} {
    continue
  }
  set latencies [lmap sink $sinks {latency [lindex $sink 0]}]
  set depth [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  foreach sink $sinks {
    lappend gated [lindex $sink 0]
  }
  puts $out [join [list gate [$inst getName] [llength $sinks] $levels [format %.3f [latency [$inst getName]/CLK]] \
    $depth $buffers [format %.0f $wire] {*}[lmap value [stats $latencies] {format %.3f $value}]] \t]
}

# UNGATED REGISTERS AND MACROS
set free [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match *lgcp* $name] || !([$master isSequential] || [$master isBlock])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [path_up $iterm] levels gates root
    if {$root ne "clk" || [llength $gates] > 0} {
      continue
    }
    if {$name eq "moment_tile"} {
      set group "tile [$inst getName]"
    } elseif {[string match RM_* $name]} {
      set group "sram [$inst getName]"
    } else {
      set group "free [lindex [split [$inst getName] .] 0]"
    }
    dict lappend free $group [list "[$inst getName]/[[$iterm getMTerm] getName]" $levels]
  }
}
dict for {group members} $free {
  set latencies [lmap member $members {latency [lindex $member 0]}]
  set levels [lmap member $members {lindex $member 1}]
  puts $out [join [list [lindex $group 0] [lindex $group 1] [llength $members] \
    "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" - - - - \
    {*}[lmap value [stats $latencies] {format %.3f $value}]] \t]
}
close $out
