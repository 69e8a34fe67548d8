set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [$block dbuToMicrons [$die xMin]]
set die_width [$block dbuToMicrons [$die dx]]

# CLOCK PIN
# The clock pin sits at the middle of the south edge, where the top's clock
# tap meets the root of the tile's own tree.
set middle [expr { $die_left + $die_width / 2.0 }]
set_io_pin_constraint -pin_names clk \
  -region bottom:[expr { $middle - 5.0 }]-[expr { $middle + 5.0 }]

# SCAN PINS
# Chain k is stitched in the k-th of equal stripes from the west, up its west
# half and down its east half, so its input takes the west half of the
# stripe's stretch of the edge and its output the east half.
set chain_count [lindex $::env(SCAN_CHAINS) 2]
set stripe [expr { $die_width / $chain_count }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set west [expr { $die_left + $chain * $stripe }]
  set_io_pin_constraint -pin_names "$::env(SCAN_IN_PORT)\[$chain\]" \
    -region bottom:$west-[expr { $west + $stripe / 2.0 }]
  set_io_pin_constraint -pin_names "$::env(SCAN_OUT_PORT)\[$chain\]" \
    -region bottom:[expr { $west + $stripe / 2.0 }]-[expr { $west + $stripe }]
}

# SIGNAL PINS
set signal_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name eq "clk" } {
    continue
  }
  if { [string first "$::env(SCAN_IN_PORT)\[" $name] == 0 || [string first "$::env(SCAN_OUT_PORT)\[" $name] == 0 } {
    continue
  }
  lappend signal_pins $name
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:*
