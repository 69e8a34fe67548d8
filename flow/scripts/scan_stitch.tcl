set block [ord::get_db_block]

# Shared with the procedures below, because ORFS sources this file inside a procedure.
set ::scan_buffer_cell sg13g2_buf_2

proc scan_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc scan_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# Flops in horizontal bands, bands from the bottom up, each band in alternate
# directions. A band height of sqrt(3 w h / n) for n flops in a w by h box
# about minimises the wire between band changes and within the bands.
proc scan_serpentine { flops upward } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lappend xs [scan_x $inst]
    lappend ys [scan_y $inst]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1 }]
  set band [expr { max(1, round(sqrt(3.0 * $width * $height / [llength $flops]))) }]

  set bands {}
  foreach inst $flops {
    dict lappend bands [expr { [scan_y $inst] / $band }] $inst
  }
  set order {}
  set leftward 0
  foreach key [lsort -integer [dict keys $bands]] {
    set keyed {}
    foreach inst [dict get $bands $key] {
      lappend keyed [list [scan_x $inst] $inst]
    }
    set sorted [lsort -integer -index 0 [expr { $leftward ? "-decreasing" : "-increasing" }] $keyed]
    foreach pair $sorted {
      lappend order [lindex $pair 1]
    }
    set leftward [expr { !$leftward }]
  }
  if { !$upward } {
    set order [lreverse $order]
  }
  return $order
}

proc scan_excluded { inst } {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# The clock pin is followed back through buffers and clock gates and the
# inverters on the way are counted. A flop clocked on the falling edge would
# need a lockup latch in a rising-edge chain, and none is built here.
proc scan_clock_inverted { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set cell [[$driver getMaster] getName]
    if { [string match *_inv_* $cell] } {
      set inverted [expr { !$inverted }]
      set net [[$driver findITerm A] getNet]
    } elseif { [string match *_buf_* $cell] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [$driver findITerm GCLK] ne "NULL" } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $inverted
}

# A buffer beside a scan port, placed at the pin and legalized later with the
# other cells. ORFS buffers the ports before global placement, when a scan
# input drives nothing and a scan output is tied to a constant, so it leaves
# these two out.
proc scan_port_buffer { port input_net output_net name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net

  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SCAN FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 811 "[$inst getName] is not placed, so it cannot be stitched by location."
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if { [llength $clocks] != 1 } {
    utl::error FLW 812 "[$inst getName] has [llength $clocks] clocks, not one."
  }
  if { [scan_clock_inverted $inst] } {
    utl::error FLW 813 "[$inst getName] is clocked on the falling edge."
  }
  dict lappend domains [get_full_name $clocks] $inst
}

# CHAINS
set chained 0
foreach {clock first_bit chain_count} $::env(SCAN_CHAINS) {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 814 "No scan flop is clocked by $clock."
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # One stripe of equal flop count a chain, from west to east
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [scan_x $inst] [$inst getName] $inst]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend by_x [lindex $entry 2]
  }
  set total [llength $by_x]

  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set bit [expr { $first_bit + $chain }]
    set start [expr { $total * $chain / $chain_count }]
    set end [expr { $total * ($chain + 1) / $chain_count - 1 }]
    set stripe [lrange $by_x $start $end]

    # Up the west half of the stripe and down the east half, so that both
    # ends of the chain lie at the south edge with the scan ports.
    set half [expr { [llength $stripe] / 2 }]
    set order [concat \
      [scan_serpentine [lrange $stripe 0 [expr { $half - 1 }]] 1] \
      [scan_serpentine [lrange $stripe $half end] 0]]

    # The last flop drives the scan output, which a synchronizer's first
    # stage must not do, so the nearest allowed flop takes its place.
    if { [scan_excluded [lindex $order end]] } {
      set index [expr { [llength $order] - 1 }]
      while { $index >= 0 && [scan_excluded [lindex $order $index]] } {
        incr index -1
      }
      if { $index < 0 } {
        utl::error FLW 815 "Chain $bit holds only flops that may not end a chain."
      }
      set last [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last]]
    }

    # Scan input to the first flop
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
    if { $in_port eq "NULL" || $out_port eq "NULL" } {
      utl::error FLW 816 "Scan ports of chain $bit not found."
    }
    set port_net [$in_port getNet]
    if { $port_net eq "NULL" } {
      set port_net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$bit\]"]
      $in_port connect $port_net
    }
    set net [odb::dbNet_create $block "[$port_net getName]_buffered"]
    scan_port_buffer $in_port $port_net $net "$::env(SCAN_IN_PORT)_buffer_$bit"

    # Flop to flop
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $net
      }
    }

    # Last flop to the scan output, in place of the constant that the RTL ties it to
    set old_net [$out_port getNet]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "$::env(SCAN_OUT_PORT)_$bit"]
    $out_port connect $port_net
    scan_port_buffer $out_port $net $port_net "$::env(SCAN_OUT_PORT)_buffer_$bit"
    if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach tie $drivers {
          if { [string match *tie* [[$tie getMaster] getName]] } {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old_net
      }
    }

    utl::info FLW 817 "Chain $bit on $clock: [llength $order] flops."
    incr chained [llength $order]
  }
}

if { [dict size $domains] > 0 } {
  utl::error FLW 818 "No chain is assigned to the flops of [dict keys $domains]."
}
global_connect
utl::info FLW 819 "$chained flops stitched."
