# TILE INPUT DIODES
# In the top's GDS the top's wire to a tile input and the tile's own wire
# behind the pin are one antenna, and its gates lie inside the tile. Neither
# level's check_antennas sees both halves: the tile's abstract carries no
# antenna values, and the tile's own check does not see the top's wire. The
# antenna rule counts a diode only from the metal layer that joins it to the
# gate, so a diode at the top beside the pin does not protect a gate whose
# own wire inside the tile reaches the pin only on a higher layer. Every
# gate that a tile input drives (the clock port's too) therefore has a diode
# of that input within TILE_DIODE_REACH um, so that the gate is protected
# from the first metal layer on.
#
# The script runs twice in the global-route stage. Before global routing
# (PRE_GLOBAL_ROUTE_TCL) it gives each such gate its diode. After the
# stage's repairs (POST_GLOBAL_ROUTE_TCL) it runs again on the incremental
# route: the hold repair puts delay cells right behind the input pins and
# the design repair adds or removes buffers there, so a diode whose input no
# longer drives a gate within reach is removed and each gate without a
# diode within reach gets one. The stage fails where a gate is left
# without one.
#
# Each diode goes right beside its gate where the row allows, else as near
# as TILE_DIODE_REACH allows, in room made by pushing the row's cells into
# their gaps (flow/scripts/diode_sites.tcl); the legalization afterwards then
# has nothing to move. The top adds its own diodes beside each tile input
# pin (flow/scripts/top_tile_antennas.tcl).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "tile_port_antennas: no master sg13g2_antennanp"
}
set reach $::env(TILE_DIODE_REACH)
set after_repairs [info exists ::tile_port_antennas_passes]
incr ::tile_port_antennas_passes
set pass [expr {$after_repairs ? "after the repairs" : "before global routing"}]

source [file join [file dirname [info script]] diode_sites.tcl]

# Gap in um between two boxes, along x plus along y
proc tile_diode_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

proc tile_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# The gates of NET (its input pins other than diodes and macros)
proc tile_input_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![tile_is_diode $inst] && ![[$inst getMaster] isBlock]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Whether a diode on NET stands within REACH um of GATE
proc tile_gate_covered {net gate reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[tile_is_diode $inst] && [tile_diode_gap [$inst getBBox] [$gate getBBox]] <= $reach} {
      return 1
    }
  }
  return 0
}

# The nets of the tile's inputs, with their port names
set input_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set input_nets $net [$bterm getName]
}
if {[dict size $input_nets] == 0} {
  error "tile_port_antennas: the tile has no input ports"
}

if {$after_repairs} {
  global_route -start_incremental
}

# Diodes of this script that no longer stand within reach of a gate of
# their input
set removed 0
foreach inst [$block getInsts] {
  if {![tile_is_diode $inst] || ![string match tile_input_diode_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set keep 0
  if {$net ne "NULL" && [dict exists $input_nets $net]} {
    foreach gate [tile_input_gates $net] {
      if {[tile_diode_gap [$inst getBBox] [$gate getBBox]] <= $reach} {
        set keep 1
        break
      }
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

diode_sites::index $::env(TILE_DIODE_PUSH)
set number 0
set diodes 0
set farthest 0.0
set pushed 0
set largest 0.0
set unloaded {}
# A later diode's push can move an earlier diode or its gate apart, so the
# gates are gone over again until each has its diode, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
  set rounds [expr {$round + 1}]
  set added 0
  dict for {net port} $input_nets {
    set gates [tile_input_gates $net]
    if {[llength $gates] == 0 && $round == 0} {
      lappend unloaded $port
    }
    foreach gate $gates {
      if {[tile_gate_covered $net $gate $reach]} {
        continue
      }
      while {[$block findInst "tile_input_diode_$number"] ne "NULL"} {
        incr number
      }
      set diode [odb::dbInst_create $block $diode_master "tile_input_diode_$number"]
      [$diode findITerm A] connect $net
      set result [diode_sites::place $diode $gate $reach]
      if {$result eq ""} {
        error "tile_port_antennas: no room within $reach um of [$gate getName] ($pass)"
      }
      lassign $result distance moved shift
      set farthest [expr {max($farthest, $distance)}]
      incr pushed $moved
      set largest [expr {max($largest, $shift)}]
      incr diodes
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}

global_connect
detailed_placement
check_placement -verbose
if {$after_repairs} {
  global_route -end_incremental
}

# Every gate behind an input has its diode within reach
set gates 0
set bare {}
dict for {net port} $input_nets {
  foreach gate [tile_input_gates $net] {
    incr gates
    if {![tile_gate_covered $net $gate $reach]} {
      lappend bare "[$gate getName] ($port)"
    }
  }
}
if {[llength $bare] > 0} {
  error "tile_port_antennas: [llength $bare] gates without a diode within $reach um $pass: [join $bare {, }]"
}
puts [format "tile_port_antennas: %s, %d diodes added in %d rounds and %d removed, the farthest %.2f um from its gate" \
  $pass $diodes $rounds $removed $farthest]
puts [format "tile_port_antennas: %s, %d cells pushed along their rows to make room, by %.2f um at most" \
  $pass $pushed $largest]
puts "tile_port_antennas: $pass, each of the $gates gates behind [dict size $input_nets] inputs has a diode within $reach um"
if {[llength $unloaded] > 0} {
  puts "tile_port_antennas: inputs that drive no gate: [join $unloaded {, }]"
}
