source [file join [file dirname [info script]] top_query.tcl]

# Names of the ports that match any of the patterns.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# RELEASED PINS
# Release 1.0 fixed the block's pins: each signal pin goes to its rectangle in
# that release's pin table (TOP_PIN_TABLE), and the placer keeps them there.
# The table was written from a layout with the sides below, so the sides are
# not set again (the pin placer would count the placed pins against their
# slots). A port that the table does not name, or a name that is not a port,
# stops the flow. Without a table the sides below apply.
if {[info exists ::env(TOP_PIN_TABLE)] && $::env(TOP_PIN_TABLE) ne ""} {
  set block [ord::get_db_block]
  set table [open $::env(TOP_PIN_TABLE)]
  set released {}
  while {[gets $table line] >= 0} {
    if {![string match "pin *" $line]} {
      continue
    }
    if {[llength $line] != 9} {
      error "top_pins: unreadable line in $::env(TOP_PIN_TABLE): $line"
    }
    lassign $line - name - use layer x1 y1 x2 y2
    if {$use in {POWER GROUND}} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "top_pins: the pin table names $name, which is not a port"
    }
    if {$name in $released} {
      error "top_pins: the pin table gives $name more than one rectangle"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend released $name
  }
  close $table
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $released} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "top_pins: the pin table has no place for $missing"
  }
  puts "top_pins: [llength $released] pins placed from the pin table"
  return
}

# MACRO EDGES
set halo $::env(TOP_MACRO_HALO)
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set row_buffer [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set rams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set lut [lsearch -inline -glob $rams *lut*]
set result_buffer [lsearch -inline -glob $rams *result*]
set tiles [instances_of moment_tile]
set lower_top [lindex [box_of [lindex $row_buffer 0]] 3]
set upper_bottom [lindex [box_of [lindex $row_buffer 2]] 1]
set row_buffer_east [lindex [box_of [lindex $row_buffer 1]] 2]
lassign [box_of $result_buffer] stack_west - - result_top
set lut_bottom [lindex [box_of $lut] 1]

# CLOCKS AND RESETS
# Both clocks and both resets enter at the southwest corner, at the foot of
# the free column west of the row buffer.
set assigned [ports_matching {clk clk_cfg rst_n rst_cfg_n}]
set_io_pin_constraint -pin_names $assigned -region left:$core_y1-[expr {$core_y1 + 20}]

# PIXEL STREAM
# The mouth of the channel between the row buffer's two rows, where the
# pixel input registers write all four SRAMs.
set pixel_ports [ports_matching {pix_*}]
set_io_pin_constraint -pin_names $pixel_ports -region left:$lower_top-$upper_bottom
lappend assigned {*}$pixel_ports

# RESULT STREAM
# The mouth of the channel between the result buffer and the LUT.
set result_ports [ports_matching {res_*}]
set_io_pin_constraint -pin_names $result_ports -region right:$result_top-$lut_bottom
lappend assigned {*}$result_ports

# CONFIGURATION
# Over the mouths of the three tile channels. The data buses take the middle
# one above the configuration block, the write and read control the outer ones.
set mouths {}
foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
  lappend mouths [list [lindex [box_of $west] 2] [lindex [box_of $east] 0]]
}
set cfg_groups [list \
  [ports_matching {cfg_aw* cfg_wstrb* cfg_wvalid cfg_wready cfg_b*}] \
  [ports_matching {cfg_wdata* cfg_rdata*}] \
  [ports_matching {cfg_ar* cfg_rresp* cfg_rvalid cfg_rready}]]
foreach group $cfg_groups mouth $mouths {
  set_io_pin_constraint -pin_names $group -region top:[lindex $mouth 0]-[lindex $mouth 1]
  lappend assigned {*}$group
}

# TEST
# On the south edge between the row buffer and the result buffer, where every
# chain begins and ends.
set test_ports [ports_matching {scan_* test_mode}]
set_io_pin_constraint -pin_names $test_ports -region bottom:[expr {$row_buffer_east + $halo}]-[expr {$stack_west - $halo}]
lappend assigned {*}$test_ports

# Every signal port must have a side.
set free {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
    lappend free [$bterm getName]
  }
}
if {[llength $free] > 0} {
  error "top_pins: no side for $free"
}

