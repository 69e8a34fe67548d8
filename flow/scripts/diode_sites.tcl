# ROOM FOR DIODES
# A diode protects a gate from the lowest metal on only when it stands
# beside the gate. Set on top of its gate and left to legalization, a diode
# in a full area moves to the nearest free sites, which behind the tile's
# inputs lay up to 172 um away, and the wires to such diodes overflowed the
# tile's global route; no three free sites were left within 80 um of some
# of those gates. The rows there still have gaps of one or two sites every
# few microns. diode_sites::place therefore makes room where the diode is
# wanted: it pushes the cells next to the spot along their row into the
# nearest gaps and sets the diode in the room made. No cell moves further
# from where it stood than the limit given to diode_sites::index, however
# many diodes push it: without a limit, the top's SRAM pin diodes, some
# three hundred a macro edge, pushed cells up to 516 um along their rows,
# a clock buffer among them. Fixed and firm cells, macros and hard placement
# blockages are not moved; a push that would move one, move a cell past the
# limit or leave the row is not taken.

namespace eval diode_sites {
  # One entry a row: {yMin yMax xMin xMax site_width orientation}
  variable rows {}
  # Per row: a list of {xMin xMax instance}, instance "" where nothing may move
  variable cells
  variable by_y
  # How far each pushed cell stands from where it stood, and the limit
  variable moved
  variable limit 0
}

# FARTHEST: how far in um any cell may be pushed in all
proc diode_sites::index {farthest} {
  variable rows
  variable cells
  variable by_y
  variable moved
  variable limit
  set moved [dict create]
  set limit [ord::microns_to_dbu $farthest]
  set block [ord::get_db_block]
  set rows {}
  array unset cells
  array unset by_y
  set number 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set cells($number) {}
    lappend by_y([$box yMin]) $number
    incr number
  }
  if {$number == 0} {
    error "diode_sites: the block has no rows"
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      continue
    }
    set movable [expr {$status eq "PLACED" && ![[$inst getMaster] isBlock]}]
    diode_sites::take [$inst getBBox] [expr {$movable ? $inst : ""}]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      diode_sites::take [$blockage getBBox] ""
    }
  }
}

# Enter a box in every row that it overlaps; a cell that spans more than
# one row may not move
proc diode_sites::take {box inst} {
  variable rows
  variable cells
  variable by_y
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[info exists by_y($y0)] && $y1 <= [lindex $rows [lindex $by_y($y0) 0] 1]} {
    set candidates $by_y($y0)
  } else {
    set inst ""
    set candidates {}
    for {set i 0} {$i < [llength $rows]} {incr i} {
      lappend candidates $i
    }
  }
  foreach i $candidates {
    lassign [lindex $rows $i] ry0 ry1 rx0 rx1
    if {$ry0 < $y1 && $y0 < $ry1 && $rx0 < $x1 && $x0 < $rx1} {
      lappend cells($i) [list $x0 $x1 $inst]
    }
  }
}

# Room of WIDTH at P in row I, made by pushing the cells east of P east
# (DIRECTION 1, the diode at [P, P+WIDTH)) or those west of P west
# (DIRECTION -1, the diode at [P-WIDTH, P)). Returns {moved shift moves}
# or "" where the push is not possible.
proc diode_sites::push {i p width direction} {
  variable rows
  variable cells
  variable moved
  variable limit
  lassign [lindex $rows $i] ry0 ry1 rx0 rx1
  set moves {}
  set shift 0
  if {$direction > 0} {
    set edge [expr {$p + $width}]
    if {$edge > $rx1} {
      return ""
    }
    foreach cell [lsort -integer -index 0 $cells($i)] {
      lassign $cell x0 x1 inst
      if {$x1 <= $p} {
        continue
      }
      if {$x0 < $p} {
        return ""
      }
      if {$x0 >= $edge} {
        break
      }
      if {$inst eq ""} {
        return ""
      }
      set new [expr {$edge - $x0}]
      set edge [expr {$x1 + $new}]
      if {$edge > $rx1 || abs([moved_by $inst] + $new) > $limit} {
        return ""
      }
      incr shift $new
      lappend moves [list $inst $new]
    }
  } else {
    set edge [expr {$p - $width}]
    if {$edge < $rx0} {
      return ""
    }
    foreach cell [lsort -integer -decreasing -index 1 $cells($i)] {
      lassign $cell x0 x1 inst
      if {$x0 >= $p} {
        continue
      }
      if {$x1 > $p} {
        return ""
      }
      if {$x1 <= $edge} {
        break
      }
      if {$inst eq ""} {
        return ""
      }
      set new [expr {$x1 - $edge}]
      set edge [expr {$x0 - $new}]
      if {$edge < $rx0 || abs([moved_by $inst] - $new) > $limit} {
        return ""
      }
      incr shift $new
      lappend moves [list $inst [expr {-$new}]]
    }
  }
  return [list [llength $moves] $shift $moves]
}

proc diode_sites::moved_by {inst} {
  variable moved
  if {[dict exists $moved $inst]} {
    return [dict get $moved $inst]
  }
  return 0
}

# Place DIODE, one row high, beside the cell GATE: in the gate's row just
# east or west of it, else as near to it as rows within REACH um allow.
# Returns {distance moved_cells farthest_moved} in um, or "" where no room
# could be made.
proc diode_sites::place {diode gate reach} {
  set box [$gate getBBox]
  return [diode_sites::place_at $diode [$box xMin] [$box xMax] [$box yMin] $reach]
}

# Place DIODE as near as possible to the span from X0 to X1 at height Y
# (database units), within REACH um.
proc diode_sites::place_at {diode gx0 gx1 gy reach} {
  variable rows
  variable cells
  variable moved
  set width [[$diode getMaster] getWidth]
  set reach_dbu [ord::microns_to_dbu $reach]
  set best ""
  set best_cost ""
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] ry0 ry1 rx0 rx1 site orient
    set dy [expr {abs($ry0 - $gy)}]
    if {$dy > $reach_dbu || $rx1 < $gx0 - $reach_dbu || $rx0 > $gx1 + $reach_dbu} {
      continue
    }
    # Candidate spots: the gate's own edges, and the cell edges near it
    set spots [list $gx0 $gx1]
    foreach cell $cells($i) {
      lassign $cell x0 x1
      foreach x [list $x0 $x1] {
        if {$x >= $gx0 - $reach_dbu && $x <= $gx1 + $reach_dbu} {
          lappend spots $x
        }
      }
    }
    foreach p [lsort -unique -integer $spots] {
      if {($p - $rx0) % $site != 0} {
        continue
      }
      foreach direction {1 -1} {
        set result [diode_sites::push $i $p $width $direction]
        if {$result eq ""} {
          continue
        }
        lassign $result count shift moves
        set x [expr {$direction > 0 ? $p : $p - $width}]
        set dx [expr {$x >= $gx1 ? $x - $gx1 : ($x + $width <= $gx0 ? $gx0 - $x - $width : 0)}]
        if {$dx > $reach_dbu} {
          continue
        }
        # Distance to the gate first, then the cells that move
        set cost [list [expr {$dx + $dy}] $shift]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
            || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
          set best [list $i $x $moves]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best i x moves
  lassign [lindex $rows $i] ry0 ry1 rx0 rx1 site orient
  set largest 0
  set updated {}
  foreach move $moves {
    lassign $move inst shift
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + $shift}] $iy
    dict set moved $inst [expr {[moved_by $inst] + $shift}]
    set largest [expr {max($largest, abs([dict get $moved $inst]))}]
  }
  # The row's list, with the moved cells where they now stand
  set shifted [dict create]
  foreach move $moves {
    dict set shifted [lindex $move 0] [lindex $move 1]
  }
  foreach cell $cells($i) {
    lassign $cell x0 x1 inst
    if {$inst ne "" && [dict exists $shifted $inst]} {
      set s [dict get $shifted $inst]
      lappend updated [list [expr {$x0 + $s}] [expr {$x1 + $s}] $inst]
    } else {
      lappend updated $cell
    }
  }
  $diode setOrient $orient
  $diode setLocation $x $ry0
  $diode setPlacementStatus PLACED
  set dbox [$diode getBBox]
  if {[$dbox xMin] != $x || [$dbox yMin] != $ry0} {
    error "diode_sites: [$diode getName] landed at ([$dbox xMin], [$dbox yMin]), not at ($x, $ry0)"
  }
  lappend updated [list $x [expr {$x + $width}] $diode]
  set cells($i) $updated
  return [list [ord::dbu_to_microns [lindex $best_cost 0]] [llength $moves] [ord::dbu_to_microns $largest]]
}
