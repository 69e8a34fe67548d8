set design $::env(HANDOFF_DESIGN)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

# HANDED VIEWS
source [file join [file dirname [info script]] handoff_liberty.tcl]
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

set unlinked 0
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  puts "FAIL $unlinked instances of $design have no Liberty cell"
  exit 1
}

# CONSTRAINTS AND PARASITICS
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# ANNOTATION
# A driver may go without parasitics only when its net has no load (the clock
# tree's dummy loads, unread inputs and unused SRAM outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend missing $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend missing $name
    } else {
      incr unloaded
    }
  } else {
    puts "FAIL cannot read the annotation report: $line"
    exit 1
  }
}
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] loaded drivers of $design lack parasitics: [lrange $missing 0 9]"
  exit 1
}

# REPORT HEADER
# Files in the hand-off folder are named from that folder, and the Liberty of
# the platform and the kit from $FLOW_HOME and $PDK_ROOT, so that no report
# carries the absolute path of a checkout.
set handoff [file dirname [file dirname [file dirname [file normalize $reports]]]]
set roots [list $handoff ""]
foreach variable {FLOW_HOME PDK_ROOT} {
  if {[info exists ::env($variable)]} {
    lappend roots [file normalize $::env($variable)] "\$$variable/"
  }
}

proc view_name {path} {
  set path [file normalize $path]
  foreach {root prefix} $::roots {
    if {[string first $root/ $path] == 0} {
      return $prefix[string range $path [string length $root/] end]
    }
  }
  return $path
}

set fields [list level $design mode $::env(HANDOFF_MODE) corner $::env(HANDOFF_CORNER) \
  sdc [view_name $::env(HANDOFF_SDC)]]
foreach library $libraries {
  lappend fields liberty [view_name $library]
}
lappend fields parasitics [view_name $::env(HANDOFF_SPEF)] netlist [view_name $::env(HANDOFF_NETLIST)]
set header ""
foreach {key value} $fields {
  append header [format "%-11s %s\n" $key $value]
}

proc start_report {path} {
  set channel [open $path w]
  puts $channel $::header
  close $channel
}

# SUMMARY
start_report $reports/summary.rpt
set summary [open $reports/summary.rpt a]
puts $summary "every loaded net annotated, $unloaded drivers without a load are not"
puts $summary ""
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst >= 1e29} {
    puts "FAIL no constrained endpoint for $check in $design"
    exit 1
  }
  puts $summary [format "%-5s worst slack %s ns, total negative slack %s ns, %d failing endpoints" $check \
    [sta::format_time $worst 6] [sta::format_time [sta::total_negative_slack_cmd $side] 6] \
    [sta::endpoint_violation_count $side]]
}
puts $summary ""
close $summary
report_checks -path_delay max -format end -digits 4 >> $reports/summary.rpt
report_checks -path_delay min -format end -digits 4 >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators -digits 4 >> $reports/summary.rpt

# CLOCKS
# Latency at the registers and the worst paths between the two clocks, whose
# slack bounds their misalignment at the pins.
start_report $reports/clocks.rpt
report_clock_properties >> $reports/clocks.rpt
report_clock_latency -digits 4 >> $reports/clocks.rpt
report_clock_skew -digits 4 >> $reports/clocks.rpt
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    foreach side {max min} {
      report_checks -from $launch -to $capture -path_delay $side -format full_clock_expanded -digits 4 \
        >> $reports/clocks.rpt
    }
  }
}

# WORST PATHS OF EACH GROUP
start_report $reports/setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 >> $reports/setup.rpt
start_report $reports/hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 >> $reports/hold.rpt

# PORT PATHS
# Each port's worst setup and hold path, with the register or port at the
# other end of the setup path. A port held by case analysis has none.
start_report $reports/ports.rpt
set table [open $reports/ports.rpt a]
puts $table [format "%-16s %-6s %10s %10s  %s" Port Dir Setup Hold "Other end"]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures {}
  set other -
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        if {$side eq "max"} {
          set far [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
          set other [get_full_name $far]
        }
      }
    }
    if {$worst eq ""} {
      lappend figures -
    } else {
      lappend figures [format %.4f $worst]
    }
  }
  puts $table [format "%-16s %-6s %10s %10s  %s" [get_full_name $port] $direction {*}$figures $other]
}
puts $table ""
close $table
foreach side {max min} {
  report_checks -from [all_inputs -no_clocks] -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $reports/ports.rpt
  report_checks -to [all_outputs] -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $reports/ports.rpt
}
puts "PASS timing reports of $design, $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER), in $reports"
