# MACRO EDGE DIODES
# Before global routing, a diode goes at every spot that
# flow/scripts/macro_diodes.tcl names: beside each tile input pin, each gate
# that a tile output drives and each SRAM input pin. The tile puts its own
# diode beside each gate behind its inputs
# (flow/scripts/tile_port_antennas.tcl). The repairs after global routing
# and the change on the routed database move and add cells at these spots,
# so the change's last step gives each spot that has lost its diode a new
# one (flow/scripts/top_eco_diodes.tcl).
if {[[ord::get_db] findMaster sg13g2_antennanp] eq "NULL"} {
  error "top_tile_antennas: no master sg13g2_antennanp"
}
source [file join [file dirname [info script]] diode_sites.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
diode_sites::index $::env(TOP_DIODE_PUSH)
macro_diodes::reset
foreach spot [macro_diodes::spots] {
  lassign $spot prefix net x0 x1 y
  macro_diodes::add $prefix $net $x0 $x1 $y
}
if {[dict get $macro_diodes::made sram_pin_diode] == 0} {
  error "top_tile_antennas: no diodes at the SRAM inputs"
}
puts "top_tile_antennas: [dict get $macro_diodes::made tile_edge_diode] diodes at the tile edges"
puts "top_tile_antennas: [dict get $macro_diodes::made sram_pin_diode] diodes at the inputs of the six SRAMs"
puts [format "top_tile_antennas: the farthest %.2f um from its spot, %d cells pushed along their rows by %.2f um at most, %d left to legalization" \
  [dict get $macro_diodes::moves farthest] [dict get $macro_diodes::moves pushed] [dict get $macro_diodes::moves largest] \
  [llength $macro_diodes::legalized]]

global_connect
detailed_placement
check_placement -verbose
