# MACRO EDGE DIODES
# The tile's abstract carries no antenna values, so the router cannot see
# the gate area behind a tile input or the wire that a tile output drives.
# A diode goes beside each tile input pin and beside each gate that a tile
# output drives, before global routing. The tile puts its own diode beside
# each gate behind its inputs (flow/scripts/tile_port_antennas.tcl).
#
# An SRAM's LEF does carry antenna values, but the macro's own wire behind
# an input takes up to 41% of the rule's limit, and the router's repair left
# some SRAM inputs above the limit in the GDS. Each SRAM input pin gets a
# diode beside it as well.
#
# A pin's diode goes just outside the macro's halo on the edge that holds
# the pin (the row buffer's lower SRAMs and the result buffer are mirrored,
# so their pins face north), a gate's diode right beside the gate. Each is
# set in room made by pushing the row's cells into their gaps
# (flow/scripts/diode_sites.tcl); where none can be made within
# TOP_DIODE_REACH um, legalization finds it a site.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "top_tile_antennas: no master sg13g2_antennanp"
}
set ::macro_edge_diodes [dict create tile_edge_diode 0 sram_pin_diode 0]
set ::macro_diode_moves [dict create pushed 0 largest 0.0 farthest 0.0 legalized 0]
source [file join [file dirname [info script]] diode_sites.tcl]
diode_sites::index $::env(TOP_DIODE_PUSH)

# A diode on NET, placed beside the span from X0 to X1 at height Y in room
# made along the rows (flow/scripts/diode_sites.tcl), or, where no room can
# be made within TOP_DIODE_REACH, left at the span for legalization.
proc add_diode {prefix net x0 x1 y} {
  set block [ord::get_db_block]
  set number [dict get $::macro_edge_diodes $prefix]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "${prefix}_$number"]
  dict incr ::macro_edge_diodes $prefix
  [$inst findITerm A] connect $net
  set result [diode_sites::place_at $inst $x0 $x1 $y $::env(TOP_DIODE_REACH)]
  if {$result eq ""} {
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    dict incr ::macro_diode_moves legalized
    return
  }
  lassign $result distance moved shift
  dict incr ::macro_diode_moves pushed $moved
  dict set ::macro_diode_moves largest [expr {max([dict get $::macro_diode_moves largest], $shift)}]
  dict set ::macro_diode_moves farthest [expr {max([dict get $::macro_diode_moves farthest], $distance)}]
}

# The place outside the halo in front of a pin, on the macro edge nearest to it
proc outside_pin {inst box gap} {
  set macro [$inst getBBox]
  set edges [list \
    south [expr {[$box yMin] - [$macro yMin]}] \
    north [expr {[$macro yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$macro xMin]}] \
    east [expr {[$macro xMax] - [$box xMax]}]]
  set edge south
  set nearest [lindex $edges 1]
  foreach {name distance} $edges {
    if {$distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  switch $edge {
    south { return [list [$box xMin] [expr {[$macro yMin] - $gap}]] }
    north { return [list [$box xMin] [expr {[$macro yMax] + $gap}]] }
    west { return [list [expr {[$macro xMin] - $gap}] [$box yMin]] }
    east { return [list [expr {[$macro xMax] + $gap}] [$box yMin]] }
  }
}

set halo [ord::microns_to_dbu [expr {$::env(TOP_MACRO_HALO) + 2}]]
set srams 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "moment_tile"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [outside_pin $inst [$iterm getBBox] $halo] x y
        add_diode tile_edge_diode $net $x $x $y
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            set box [[$load getInst] getBBox]
            add_diode tile_edge_diode $net [$box xMin] [$box xMax] [$box yMin]
          }
        }
      }
    }
  } elseif {[string match RM_IHPSG13_* $master_name]} {
    incr srams
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      lassign [outside_pin $inst [$iterm getBBox] $halo] x y
      add_diode sram_pin_diode $net $x $x $y
    }
  }
}
if {$srams != 6 || [dict get $::macro_edge_diodes sram_pin_diode] == 0} {
  error "top_tile_antennas: [dict get $::macro_edge_diodes sram_pin_diode] diodes at $srams SRAMs, expected six SRAMs"
}
puts "top_tile_antennas: [dict get $::macro_edge_diodes tile_edge_diode] diodes at the tile edges"
puts "top_tile_antennas: [dict get $::macro_edge_diodes sram_pin_diode] diodes at the inputs of $srams SRAMs"
puts [format "top_tile_antennas: the farthest %.2f um from its spot, %d cells pushed along their rows by %.2f um at most, %d left to legalization" \
  [dict get $::macro_diode_moves farthest] [dict get $::macro_diode_moves pushed] [dict get $::macro_diode_moves largest] \
  [dict get $::macro_diode_moves legalized]]

global_connect
detailed_placement
check_placement -verbose
