# TILE INPUT DIODES
# In the top's GDS the top's wire to a tile input and the tile's own wire
# behind the pin are one antenna, and its gates lie inside the tile. Neither
# level's check_antennas sees both halves: the tile's abstract carries no
# antenna values, and the tile's own check does not see the top's wire. The
# antenna rule counts a diode only from the metal layer that joins it to the
# gate, so a diode at the top beside the pin does not protect a gate whose
# own wire inside the tile reaches the pin only on a higher layer. Before
# global routing, a diode therefore goes beside each gate that a tile input
# drives (the clock port's too), so that every such gate is protected from
# the first metal layer on. Each diode goes right beside its gate where the
# row allows, else as near as TILE_DIODE_REACH allows, in room made by
# pushing the row's cells into their gaps (flow/scripts/diode_sites.tcl);
# the legalization afterwards then has nothing to move. The top adds
# its own diodes beside each tile input pin (flow/scripts/top_tile_antennas.tcl).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "tile_port_antennas: no master sg13g2_antennanp"
}

source [file join [file dirname [info script]] diode_sites.tcl]
diode_sites::index $::env(TILE_DIODE_PUSH)

set diodes 0
set inputs 0
set farthest 0.0
set pushed 0
set largest 0.0
set unloaded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr inputs
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "tile_input_diode_$diodes"]
    [$diode findITerm A] connect $net
    set result [diode_sites::place $diode $inst $::env(TILE_DIODE_REACH)]
    if {$result eq ""} {
      error "tile_port_antennas: no room within $::env(TILE_DIODE_REACH) um of [$inst getName]"
    }
    lassign $result distance moved shift
    set farthest [expr {max($farthest, $distance)}]
    incr pushed $moved
    set largest [expr {max($largest, $shift)}]
    incr diodes
    incr gates
  }
  if {$gates == 0} {
    lappend unloaded [$bterm getName]
  }
}
if {$inputs == 0} {
  error "tile_port_antennas: the tile has no input ports"
}
puts [format "tile_port_antennas: %d diodes beside the gates of %d inputs, the farthest %.2f um from its gate" $diodes $inputs $farthest]
puts [format "tile_port_antennas: %d cells pushed along their rows to make room, by %.2f um at most" $pushed $largest]
if {[llength $unloaded] > 0} {
  puts "tile_port_antennas: inputs that drive no gate: [join $unloaded {, }]"
}

global_connect
detailed_placement
check_placement -verbose
