# SRAM REGISTERS
# The capture and launch registers in front of the SRAM pins are FIRM from
# before global placement. The repairs of the global-route stage resize
# them, and a FIRM register that grows stays on its neighbour: in run C3 one
# row-buffer pointer register grew onto a feeder register and the placement
# check after the antenna repair failed (DPL-0033). From here on the
# legalizer may move them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "top_route_prepare: $released SRAM registers may move"

source [file join [file dirname [info script]] top_tile_antennas.tcl]
