# DIODES AT THE MACRO EDGES
# The spots that want a diode at the edges of the top's macros, and the
# placement of a diode there. Used before global routing
# (flow/scripts/top_tile_antennas.tcl) and on the routed change
# (flow/scripts/top_eco_diodes.tcl).
#
# The tile's abstract carries no antenna values, so the router cannot see
# the gate area behind a tile input or the wire that a tile output drives:
# a diode goes beside each tile input pin and beside each gate that a tile
# output drives. An SRAM's LEF does carry antenna values, but the macro's
# own wire behind an input takes up to 41% of the rule's limit, and the
# router's repair left some SRAM inputs above the limit in the GDS: each
# SRAM input pin gets a diode beside it as well.
#
# A pin's diode goes just outside the macro's halo on the edge that holds
# the pin (the row buffer's lower SRAMs and the result buffer are mirrored,
# so their pins face north), a gate's diode right beside the gate. Each is
# set in room made by pushing the row's cells into their gaps
# (flow/scripts/diode_sites.tcl, indexed by the caller); where none can be
# made within TOP_DIODE_REACH um, the diode is left at its spot for
# legalization.

namespace eval macro_diodes {
  # Diodes made, by name prefix; how the placement went
  variable made
  variable moves
  # Diodes left to legalization
  variable legalized {}
}

proc macro_diodes::reset {} {
  variable made
  variable moves
  variable legalized
  set made [dict create tile_edge_diode 0 sram_pin_diode 0]
  set moves [dict create pushed 0 largest 0.0 farthest 0.0]
  set legalized {}
}
macro_diodes::reset

proc macro_diodes::is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# The place outside the halo in front of a pin, on the macro edge nearest to it
proc macro_diodes::outside_pin {inst box gap} {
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

# Every spot that wants a diode: {prefix net x0 x1 y name}, in database units,
# with the span from X0 to X1 at height Y
proc macro_diodes::spots {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu [expr {$::env(TOP_MACRO_HALO) + 2}]]
  set spots {}
  set srams 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "moment_tile"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          lassign [outside_pin $inst [$iterm getBBox] $halo] x y
          lappend spots [list tile_edge_diode $net $x $x $y $pin]
        } else {
          foreach load [$net getITerms] {
            set gate [$load getInst]
            if {[$load isInputSignal] && ![[$gate getMaster] isBlock] && ![is_diode $gate]} {
              set box [$gate getBBox]
              lappend spots [list tile_edge_diode $net [$box xMin] [$box xMax] [$box yMin] "[$gate getName] behind $pin"]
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
        lappend spots [list sram_pin_diode $net $x $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {$srams != 6} {
    error "macro_diodes: $srams SRAMs, expected six"
  }
  return $spots
}

# Whether a diode on NET stands within REACH um of the span from X0 to X1 at Y
proc macro_diodes::covered {net x0 x1 y reach} {
  set reach_dbu [ord::microns_to_dbu $reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    if {$dx + $dy <= $reach_dbu} {
      return 1
    }
  }
  return 0
}

# A diode on NET, placed beside the span from X0 to X1 at height Y in room
# made along the rows, or, where no room can be made within
# TOP_DIODE_REACH, left at the span for legalization. Returns the diode.
proc macro_diodes::add {prefix net x0 x1 y} {
  variable made
  variable moves
  variable legalized
  set block [ord::get_db_block]
  set number [dict get $made $prefix]
  while {[$block findInst "${prefix}_$number"] ne "NULL"} {
    incr number
  }
  dict set made $prefix [expr {$number + 1}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "${prefix}_$number"]
  [$inst findITerm A] connect $net
  set result [diode_sites::place_at $inst $x0 $x1 $y $::env(TOP_DIODE_REACH)]
  if {$result eq ""} {
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    lappend legalized $inst
    return $inst
  }
  lassign $result distance moved shift
  dict incr moves pushed $moved
  dict set moves largest [expr {max([dict get $moves largest], $shift)}]
  dict set moves farthest [expr {max([dict get $moves farthest], $distance)}]
  return $inst
}
