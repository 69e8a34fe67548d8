source [file join [file dirname [info script]] flat_session.tcl]

# LIMITS
set insertion_limit 4.6
set skew_limit 0.6

set failures 0

proc verdict { ok message } {
  global failures
  if { $ok } {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

if { $ideal_clocks } {
  puts "FAIL clock tree: clocks are ideal, so there is no latency to measure"
  exit 1
}
if { $with_parasitics } {
  puts "INFO $parasitics_note"
}

# OpenSTA crashes on a pin's arrival property before the first timing
# update, so the update is forced here.
sta::worst_slack_cmd max

# TREE
# Each level must have buffers or inverters on its clock nets, so that a
# level without a tree fails here and not only on its figures.
set tree_cells [dict create top 0]
foreach name $tile_names {
  dict set tree_cells $name 0
}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set cell [get_property $inst liberty_cell]
  if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
    continue
  }
  set level [lindex [split [get_full_name $inst] /] 0]
  if { ![dict exists $tree_cells $level] } {
    set level top
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      dict incr tree_cells $level
    }
  }
}
set counts {}
set bare 0
dict for {level count} $tree_cells {
  lappend counts "$level $count"
  if { $count == 0 } {
    incr bare
  }
}
verdict [expr { $bare == 0 }] "clock tree: buffers and inverters on the clock nets [join $counts {, }]"

# CLOCKS OF THE MODE
# The limits hold for every clock that the mode's SDC defines, so an SDC
# without a clock fails here.
set clocks [all_clocks]
if { [llength $clocks] == 0 } {
  puts "FAIL clock tree $mode $corner: [file tail [setting SDC]] defines no clock"
  exit 1
}
set defined {}
foreach clock $clocks {
  lappend defined [format "%s (%.3f ns at %s)" [get_name $clock] [get_property $clock period] \
    [join [lmap source [get_property $clock sources] {get_full_name $source}] {, }]]
}
puts "INFO clocks of [file tail [setting SDC]]: [join $defined {; }]"

# LATENCY AT EVERY SINK
# A sink's latency is the rising edge's arrival midway between its early and
# late arrival, so that the SDC's 5% derates cancel and the figure is the
# tree's own delay at this corner.
foreach clock $clocks {
  set name [get_name $clock]
  set edge [[sta::find_clock $name] time rise]
  set sinks [all_registers -clock_pins -clock $clock]
  if { [llength $sinks] == 0 } {
    verdict 0 "clock $name reaches no register"
    continue
  }

  set groups [dict create top {} memories {}]
  set earliest {}
  set latest {}
  set missing 0
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6 } {
      incr missing
      continue
    }
    set latency [expr { ($late + $early) / 2.0 - $edge }]
    set inst [get_cells -of_objects $pin]
    set path [get_full_name $pin]
    if { [get_property [get_property $inst liberty_cell] is_memory] } {
      set group memories
    } elseif { [lsearch -exact $tile_names [lindex [split $path /] 0]] >= 0 } {
      set group [lindex [split $path /] 0]
    } else {
      set group top
    }
    dict lappend groups $group $latency
    if { $earliest eq "" || $latency < [lindex $earliest 0] } {
      set earliest [list $latency $path]
    }
    if { $latest eq "" || $latency > [lindex $latest 0] } {
      set latest [list $latency $path]
    }
  }
  if { $missing > 0 } {
    verdict 0 "clock $name has no arrival at $missing of [llength $sinks] sinks"
    continue
  }

  dict for {group values} $groups {
    if { [llength $values] > 0 } {
      puts [format "INFO %s %s: %d sinks, latency %.3f to %.3f ns" $name $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  puts [format "INFO %s %s %s earliest %.3f ns at %s" $name $mode $corner {*}$earliest]
  puts [format "INFO %s %s %s latest %.3f ns at %s" $name $mode $corner {*}$latest]

  set insertion [lindex $latest 0]
  set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
  verdict [expr { $insertion <= $insertion_limit && $skew <= $skew_limit }] \
    [format "clock %s at %s %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d sinks" \
      $name $mode $corner $insertion $insertion_limit $skew $skew_limit [llength $sinks]]
}

if { $failures > 0 } {
  exit 1
}
