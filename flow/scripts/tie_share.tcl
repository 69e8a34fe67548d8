# Tie cells are shared once the cells are placed. The floorplan's tie repair
# gives every tied pin its own tie cell (7,146 at the top in run C2, 5,703 of
# them on the reset pins of scan flops without a reset), so here each tie
# cell that is kept takes the loads within TIE_SHARE_DISTANCE of its pin,
# up to TIE_SHARE_FANOUT, and the others are removed. Ties that drive a port
# stay as they are.
set tie_distance [expr {$::env(TIE_SHARE_DISTANCE) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set tie_fanout $::env(TIE_SHARE_FANOUT)
set block [ord::get_db_block]

proc pin_xy { iterm } {
  set xy [$iterm getAvgXY]
  if { [lindex $xy 0] == 0 } {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $xy 1 2]
}

# TIED LOADS
# loads(MASTER): {load_iterm tie_inst x y} for every tied input pin
set tie_count 0
set port_ties 0
array set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sg13g2_tiehi sg13g2_tielo} } {
    continue
  }
  incr tie_count
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net eq "NULL" } {
    utl::error FLW 830 "Tie cell [$inst getName] drives no net."
  }
  if { [llength [$net getBTerms]] > 0 } {
    incr port_ties
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    lappend loads($master) [list $iterm $inst {*}[pin_xy $iterm]]
  }
}

# GREEDY COVER
# Loads are taken from west to east. The first load still open picks the
# open neighbour that reaches most open loads (reach is measured between
# pins). The tie of an open load still drives that load alone.
set kept 0
set removed 0
set longest 0
set widest 0
foreach master [lsort [array names loads]] {
  set points [lsort -integer -index 2 [lsort -integer -index 3 $loads($master)]]
  set count [llength $points]
  array unset grid
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] iterm tie x y
    lappend grid([expr {$x / $tie_distance}],[expr {$y / $tie_distance}]) $i
    set open($i) 1
  }
  array unset near
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] iterm tie x y
    set gx [expr {$x / $tie_distance}]
    set gy [expr {$y / $tie_distance}]
    set near($i) {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if { ![info exists grid([expr {$gx + $dx}],[expr {$gy + $dy}])] } {
          continue
        }
        foreach j $grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
          lassign [lindex $points $j] other_iterm other_tie ox oy
          if { abs($ox - $x) + abs($oy - $y) <= $tie_distance } {
            lappend near($i) $j
          }
        }
      }
    }
  }

  for {set seed 0} {$seed < $count} {incr seed} {
    if { !$open($seed) } {
      continue
    }
    set centre $seed
    set reach -1
    foreach j $near($seed) {
      if { !$open($j) } {
        continue
      }
      set open_loads 0
      foreach k $near($j) {
        incr open_loads $open($k)
      }
      if { $open_loads > $reach } {
        set reach $open_loads
        set centre $j
      }
    }

    # The centre's tie cell moves onto the centre's pin and takes the nearest
    # open loads within reach; the detailed placement below legalizes it.
    lassign [lindex $points $centre] centre_iterm keep tx ty
    foreach iterm [$keep getITerms] {
      if { [$iterm isOutputSignal] } {
        set keep_net [$iterm getNet]
      }
    }
    set members {}
    foreach k [lsort -unique -integer [concat $near($centre) $seed]] {
      if { !$open($k) } {
        continue
      }
      lassign [lindex $points $k] iterm tie x y
      lappend members [list $k [expr {abs($x - $tx) + abs($y - $ty)}]]
    }
    set members [lsort -integer -index 1 $members]
    if { [lsearch -exact -index 0 [lrange $members 0 [expr {$tie_fanout - 1}]] $seed] < 0 } {
      set members [concat [lrange $members 0 [expr {$tie_fanout - 2}]] [list [lindex $members [lsearch -exact -index 0 $members $seed]]]]
    } else {
      set members [lrange $members 0 [expr {$tie_fanout - 1}]]
    }
    $keep setLocation $tx $ty

    incr kept
    if { [llength $members] > $widest } {
      set widest [llength $members]
    }
    foreach member $members {
      lassign $member k distance
      lassign [lindex $points $k] iterm tie x y
      set open($k) 0
      if { $distance > $longest } {
        set longest $distance
      }
      if { $tie eq $keep } {
        continue
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $keep_net
      if { [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
      }
    }
  }
  array unset open
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
utl::info FLW 831 "tie_share: $tie_count tie cells, $removed removed, [expr {$tie_count - $removed}] left\
  ($port_ties on ports), $kept shared, fanout up to $widest, longest reach between pins [format %.1f [expr {double($longest) / $micron}]] um"
