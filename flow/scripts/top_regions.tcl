source [file join [file dirname [info script]] top_query.tcl]

proc block_region {x1 y1 x2 y2 kind} {
  lassign [core_box] core_x1 core_y1 core_x2 core_y2
  set x1 [expr {max($x1, $core_x1)}]
  set y1 [expr {max($y1, $core_y1)}]
  set x2 [expr {min($x2, $core_x2)}]
  set y2 [expr {min($y2, $core_y2)}]
  if {$kind eq "soft"} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  } else {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# MACRO EDGES
set block [ord::get_db_block]
set halo $::env(TOP_MACRO_HALO)
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set tiles [instances_of moment_tile]
set rams [concat [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]]
set tile_y [lindex [box_of [lindex $tiles 0]] 1]
set band_top [expr {$tile_y - $halo}]

# HALOS
foreach ram $rams {
  lassign [box_of $ram] x1 y1 x2 y2
  block_region [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] hard
}
foreach tile $tiles {
  lassign [box_of $tile] x1 - x2 -
  block_region $x1 $band_top $x2 $tile_y hard
}

# SOFT BLOCKAGES
# Soft blockages keep the global placer out and still let repair buffers in.
# The core's northeast corner, east of the tile row, reaches the band only
# from the south: logic that the placer put there took its configuration nets
# across the last tile, and repair buffers on those nets landed over the
# tile, out of the legalizer's reach.
set tile_east [lindex [box_of [lindex $tiles end]] 2]
if {$core_x2 - $tile_east > 1.0} {
  block_region $tile_east $band_top $core_x2 $core_y2 soft
}

# The gap between the row buffer's two columns is kept for the channel's nets.
set row_buffer [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set gap_west [lindex [box_of [lindex $row_buffer 0]] 2]
set gap_east [lindex [box_of [lindex $row_buffer 1]] 0]
set upper_top [lindex [box_of [lindex $row_buffer 2]] 3]
block_region [expr {$gap_west + $halo}] $core_y1 [expr {$gap_east - $halo}] $upper_top soft

# CHANNELS
# The channels between the tiles hold routing and repeaters only. Soft
# blockages let legalization put 21 logic cells there, so they are hard.
# The configuration nets still need repeaters on the way down, which
# the legalizer could not place inside a hard blockage, so each channel has
# TOP_REPEATER_SLOTS slots of TOP_REPEATER_SLOT_ROWS rows under soft
# blockages. The uppermost slot lies under the configuration pins, at the
# core's north edge, and takes their port buffers and the diodes that the
# long wires into the output buffers need; the others are spread evenly
# between it and the tiles' lower edge. With the uppermost slot at three
# quarters of the channel, the output buffers stood up to 456 um below their
# pins and drove 0.67 pF (run T17b).
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set slot_height [expr {$::env(TOP_REPEATER_SLOT_ROWS) * $row_height}]
set slot_count $::env(TOP_REPEATER_SLOTS)
set row_count [expr {int(floor(($core_y2 - $core_y1) / $row_height + 1e-6))}]
set rows_top [expr {$core_y1 + $row_count * $row_height}]
foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
  set x1 [lindex [box_of $west] 2]
  set x2 [lindex [box_of $east] 0]
  set bottom $tile_y
  for {set slot 1} {$slot <= $slot_count} {incr slot} {
    if {$slot < $slot_count} {
      set middle [expr {$tile_y + $slot * ($core_y2 - $tile_y) / $slot_count}]
      set slot_y [expr {$core_y1 + round(($middle - $core_y1) / $row_height) * $row_height}]
    } else {
      set slot_y [expr {$rows_top - $slot_height}]
    }
    block_region $x1 $bottom $x2 $slot_y hard
    block_region $x1 $slot_y $x2 [expr {$slot_y + $slot_height}] soft
    set bottom [expr {$slot_y + $slot_height}]
  }
  if {$bottom < $core_y2 - 0.01} {
    block_region $x1 $bottom $x2 $core_y2 hard
  }
}

