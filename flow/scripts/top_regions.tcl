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
# blockages let legalization put 21 logic cells there, so they are hard, and
# the port buffers of the configuration pins stand at the channels' south
# ends. The configuration nets still need repeaters on the way down, which
# the legalizer could not place inside a hard blockage, so each channel has
# TOP_REPEATER_SLOTS slots of four rows under soft blockages.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set slot_height [expr {4 * $row_height}]
set slot_count $::env(TOP_REPEATER_SLOTS)
foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
  set x1 [lindex [box_of $west] 2]
  set x2 [lindex [box_of $east] 0]
  set bottom $tile_y
  for {set slot 1} {$slot <= $slot_count} {incr slot} {
    set middle [expr {$tile_y + $slot * ($core_y2 - $tile_y) / ($slot_count + 1)}]
    set slot_y [expr {$core_y1 + round(($middle - $core_y1) / $row_height) * $row_height}]
    block_region $x1 $bottom $x2 $slot_y hard
    block_region $x1 $slot_y $x2 [expr {$slot_y + $slot_height}] soft
    set bottom [expr {$slot_y + $slot_height}]
  }
  block_region $x1 $bottom $x2 $core_y2 hard
}

# CAPTURE AND LAUNCH REGISTERS
# The SRAM read data has about 1.1 ns left after the clock-to-output, so each
# register that takes it directly is placed in front of its pin before global
# placement and held there. So is each register that drives an SRAM input,
# because nothing runs upright over the macros: left to the placer, the pixel
# input registers went to the band and every pixel bit crossed the row
# buffer twice. A register that serves several macros stays with the first. The registers of a macro spread over the rows
# nearest its pin edge, every n-th one to a row, and each row is packed left
# and right about the pin positions.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc on_site {row x direction} {
  set origin [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set steps [expr {($x - $origin) / double($site)}]
  set steps [expr {$direction eq "up" ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $site}]
}

set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_boxes [$blockage getBBox]
  }
}

set ::placed_registers [dict create]
foreach ram $rams {
  set inst [$block findInst $ram]
  set box [$inst getBBox]
  set wanted {}
  set total 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set register [$other getInst]
      set master [$register getMaster]
      if {![$master isSequential] || [$master isBlock] || [dict exists $::placed_registers [$register getName]]} {
        continue
      }
      if {([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        dict set ::placed_registers [$register getName] 1
        lappend wanted [list [pin_x $iterm] $register]
        incr total [$master getWidth]
      }
    }
  }
  set wanted [lsort -integer -index 0 $wanted]

  # Rows beyond the halo on the pin side, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$inst getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + [ord::microns_to_dbu $halo]} {
      lappend rows [list [$row_box yMin] $row]
    } elseif {[$inst getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - [ord::microns_to_dbu $halo]} {
      lappend rows [list [expr {-[$row_box yMin]}] $row]
    }
  }
  # Enough rows to fill them to three quarters
  set row_count [expr {int(ceil($total / (0.75 * [$box getDX])))}]
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  if {[llength $rows] < $row_count} {
    error "top_regions: the capture registers of $ram need $row_count rows"
  }
  set shares [lrepeat $row_count {}]
  set position 0
  foreach entry $wanted {
    lset shares [expr {$position % $row_count}] end+1 $entry
    incr position
  }

  foreach row [lrange $rows 0 [expr {$row_count - 1}]] members $shares {
    set row_box [$row getBBox]

    # Left to right at the pins, then right to left within the macro's width
    set places {}
    set next_x [on_site $row [expr {max([$box xMin], [$row_box xMin])}] up]
    foreach entry $members {
      lassign $entry target capture
      set width [[$capture getMaster] getWidth]
      set x [expr {max([on_site $row [expr {$target - $width / 2}] down], $next_x)}]
      lappend places [list $x $capture]
      set next_x [expr {$x + $width}]
    }
    set limit [on_site $row [expr {min([$box xMax], [$row_box xMax])}] down]
    for {set place [expr {[llength $places] - 1}]} {$place >= 0} {incr place -1} {
      lassign [lindex $places $place] x capture
      set x [expr {min($x, [on_site $row [expr {$limit - [[$capture getMaster] getWidth]}] down])}]
      if {$x < [$box xMin] || $x < [$row_box xMin]} {
        error "top_regions: the capture registers of $ram do not fit in $row_count rows"
      }
      $capture setOrient [$row getOrient]
      $capture setLocation $x [$row_box yMin]
      $capture setPlacementStatus FIRM
      set limit $x
      foreach hard $hard_boxes {
        set cell [$capture getBBox]
        if {[$cell xMin] < [$hard xMax] && [$cell xMax] > [$hard xMin] && [$cell yMin] < [$hard yMax] && [$cell yMax] > [$hard yMin]} {
          error "top_regions: [$capture getName] lands on a halo in front of $ram"
        }
      }
    }
  }
  puts "top_regions: [llength $wanted] capture and launch registers of $ram in $row_count rows"
}
