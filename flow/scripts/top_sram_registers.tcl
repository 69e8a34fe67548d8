source [file join [file dirname [info script]] top_query.tcl]

# This runs after the tapcell step has cut the rows around the macros, so
# that the rows that take these registers are cut like the others.
set block [ord::get_db_block]
set halo $::env(TOP_MACRO_HALO)
set rams [concat [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]]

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
