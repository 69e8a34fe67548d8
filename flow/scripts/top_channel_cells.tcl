# TILE CHANNEL SLOTS
# The repeater slots in the channels between the tiles hold repeaters only.
# Legalization after a repair ignores the slots' soft blockages and put a
# tie cell and five gates there in run T15. This moves every placed cell in
# a channel that is neither a buffer nor an inverter to the band, 40 um
# below the tiles' lower edge at the same x; the caller legalizes.
proc evict_channel_logic {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "moment_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  set moved {}
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set x1 [[$west getBBox] xMax]
    set x2 [[$east getBBox] xMin]
    set y1 [[$west getBBox] yMin]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      $inst setLocation [$box xMin] [expr {$y1 - [ord::microns_to_dbu 40]}]
      lappend moved $inst
    }
  }
  puts "top_channel_cells: [llength $moved] logic cells moved out of the tile channels"
  return $moved
}
