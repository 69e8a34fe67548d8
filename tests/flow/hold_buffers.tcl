# FAST CORNER SESSION
source [file join [file dirname [info script]] flat_session.tcl]
sta::worst_slack_cmd min
sta::worst_slack_cmd max

# STAGES
# hold_origin.tcl names the stage that put in each hold buffer.
set origin [dict create]
set stream [open [readable [setting ORIGIN_FILE]]]
while { [gets $stream line] >= 0 } {
  if { [llength $line] != 2 } {
    puts "FAIL cannot parse the stage list: $line"
    exit 1
  }
  dict set origin {*}$line
}
close $stream
puts "INFO [dict size $origin] hold buffers in the stage list"

proc unit_of { name } {
  set name [string map {\\ ""} $name]
  regsub {/[^/]+$} $name "" name
  if { [regexp {^u_tile\d+/} $name] } {
    return tiles
  }
  if { [regexp {^([^.]+)\.} $name -> unit] } {
    return $unit
  }
  return port
}

# The capture group is the capturing unit and the kind of pin: a register's
# data or scan data pin, an SRAM input, a tile input or an output port.
proc capture_group { pin_name } {
  set unit [unit_of $pin_name]
  set pin [lindex [split [string map {\\ ""} $pin_name] /] end]
  if { $unit eq "port" } {
    return "output ports"
  }
  if { [string match *u_sram.u_macro/* [string map {\\ ""} $pin_name]] } {
    return "$unit SRAM"
  }
  if { $unit eq "tiles" || $pin in {D SCD} } {
    return "$unit $pin"
  }
  return "$unit other"
}

proc hold_cell { inst } {
  set name [get_name $inst]
  expr { [string match hold* $name] || [string match eco_hold_* $name] }
}

# CHAINS
# A chain starts at a hold buffer whose input is not driven by another one.
set buffers [get_cells -quiet {hold* eco_hold_*}]
if { [llength $buffers] == 0 } {
  puts "FAIL the top netlist holds no hold buffer"
  exit 1
}
set heads {}
foreach buffer $buffers {
  set name [get_name $buffer]
  if { ![dict exists $origin $name] } {
    puts "FAIL hold buffer $name is in no stage database"
    exit 1
  }
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if { [llength $driver] == 1 && [hold_cell [get_cells -of_objects $driver]] } {
    continue
  }
  lappend heads $buffer
}
puts "INFO [llength $buffers] hold buffers in [llength $heads] chains"

# WORST HOLD PATH THROUGH EACH CHAIN
# The launch clock is the path's arrival at the start register's clock pin,
# the capture clock the late arrival at the end register's, both with the
# SDC's derates. The slack without the chain adds back the delay of every
# hold buffer on the path.
set rows {}
if { [info exists ::env(HOLD_CHAIN_LIMIT)] } {
  set heads [lrange $heads 0 [expr { $::env(HOLD_CHAIN_LIMIT) - 1 }]]
}
foreach head $heads {
  set head_name [get_name $head]
  set input [get_pins -of_objects $head -filter "direction == input"]
  set ends [find_timing_paths -path_delay min -through $input -group_path_count 1]
  if { [llength $ends] == 0 } {
    # A chain on no constrained path is listed by its load
    set output [get_pins -of_objects $head -filter "direction == output"]
    set load [lindex [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
    set load_name [expr { $load eq "" ? "none" : [get_full_name $load] }]
    lappend rows [list [capture_group $load_name] unconstrained [dict get $origin $head_name] 1 "" "" "" "" - $load_name]
    puts "INFO no hold path through $head_name, which drives $load_name"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set hold_delay 0.0
  set cells 0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" && [get_property $pin direction] eq "output" } {
      set cell [get_cells -of_objects $pin]
      if { [hold_cell $cell] } {
        set hold_delay [expr { $hold_delay + $arrival - $previous }]
        incr cells
      }
    }
    set previous $arrival
  }
  set launch ""
  if { [get_ports -quiet [get_full_name $start_pin]] eq "" } {
    set launch [get_property [lindex [get_property $end points] 0] arrival]
  }
  set capture ""
  set capture_pin [get_property $end endpoint_clock_pin]
  if { $capture_pin ne "" && $capture_pin ne "NULL" } {
    set capture [get_property $capture_pin arrival_max_rise]
  }
  lappend rows [list [capture_group [get_full_name $end_pin]] [unit_of [get_full_name $start_pin]] \
    [dict get $origin $head_name] $cells $slack [expr { $slack - $hold_delay }] $launch $capture \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}

# TABLE
# One row for each capture group and launch unit, with the buffers that each
# stage put in (a chain's cells on its worst path) and the spread
# (least/median/most) of the clocks and of the slack without the chain.
proc spread { values } {
  set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
  if { [llength $values] == 0 } {
    return "-"
  }
  format "%.3f/%.3f/%.3f" [lindex $values 0] [lindex $values [expr { [llength $values] / 2 }]] [lindex $values end]
}

set stage_labels {tree "global routing" "detailed routing" "the change" "the hold stage" "the change and the hold stage"}
set groups [dict create]
foreach row $rows {
  lassign $row capture_unit launch_unit stage cells slack bare launch capture
  dict lappend groups [list $capture_unit $launch_unit] $row
}
# Spare cells sit in chains that keep 0.03 ns of hold without them.
set listed 0
puts [format "%-22s %-16s %6s %6s %6s %6s %6s %6s %6s %6s %6s  %-20s %-20s %-20s" capture launch chains cells tree grt drt \
  change hold both spare "launch clock (ns)" "capture clock (ns)" "slack without (ns)"]
set order {}
dict for {key members} $groups {
  lappend order [list $key [tcl::mathop::+ 0 {*}[lmap row $members {lindex $row 3}]]]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry key cells
  set members [dict get $groups $key]
  set counts {}
  foreach label $stage_labels {
    set count 0
    foreach row $members {
      if { [lindex $row 2] eq $label } {
        incr count [lindex $row 3]
      }
    }
    lappend counts $count
  }
  set spare 0
  foreach row $members {
    if { [lindex $row 5] ne "" && [lindex $row 5] >= 0.03 } {
      incr spare [lindex $row 3]
    }
  }
  incr listed [llength $members]
  puts [format "%-22s %-16s %6d %6d %6d %6d %6d %6d %6d %6d %6d  %-20s %-20s %-20s" {*}$key [llength $members] $cells {*}$counts \
    $spare [spread [lmap row $members {lindex $row 6}]] [spread [lmap row $members {lindex $row 7}]] \
    [spread [lmap row $members {lindex $row 5}]]]
}
if { $listed != [llength $heads] } {
  puts "FAIL the table lists $listed of [llength $heads] chains"
  exit 1
}

set chain_file [setting CHAIN_FILE]
set stream [open $chain_file w]
foreach row $rows {
  puts $stream [join $row ,]
}
close $stream
puts "PASS hold buffers: [llength $buffers] in [llength $heads] chains, one row a chain in [file tail $chain_file]"
