# CLOCK BRANCH BALANCE
# The skew through the hierarchy counts every sink of clk: the top's
# registers, the SRAM clock pins and the tiles' registers. In run T25 the
# clock gates sat seven or eight buffers below the root, with their inputs
# between 1.33 and 1.98 ns at the slow corner, and two to four levels under
# them, so the gated branches ended between 1.98 and 2.72 ns while the
# tiles' registers lay between 2.23 and 2.59 ns (0.82 ns of skew, limit
# 0.6). Each branch, headed by a clock gate, an SRAM's clock buffer or an
# ungated register's clock pin, is brought into a window of
# TOP_BRANCH_WINDOW ns that ends at the latest sink, by sg13g2_buf_2 steps
# in front of its head. The latencies are read
# at the slow corner, midway between early and late as sign-off measures
# them, on the extraction with the steps carried into it (below). The tiles'
# registers stand TOP_TILE_CLOCK_INSIDE after the tile's clock pin.
# Late branches are left alone. Moving their gates one level up the tree
# (run T29) read well on the change's extraction, but the routed gates hung
# on larger nets and came later than before (2.87 ns at sign-off), and flat
# hold missed by 0.23 ns at 377 endpoints. Run at the tree stage on the
# placement estimate (run T28), the balance left the routed branches spread
# over 0.74 ns and setup before the change 0.13 ns worse than T23's.
if {[namespace exists ::clock_arrival] == 0} {
  source /opt/signoff/sdc.tcl
}
set ::branch_step_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::branch_step_count 0
# Delay of one step at the slow corner, from the extraction (run T25)
set ::branch_step_delay 0.09
if {![info exists ::eco_spef_edits]} {
  set ::eco_spef_edits {}
}

# PARASITICS OF CHANGED NETS
# A clock net that gains a pin keeps the extraction's network of its old
# pins, and OpenSTA then times the new pin as if it sat on the driver. The
# placement estimate is no better, since it reads clock nets up to 0.15 ns
# earlier than the extraction. The steps are therefore carried into the
# extraction itself before it is read again: a step takes over the node of
# the pin that it drives, since it stands at that pin.
proc eco_spef_rename {net old new cell} {
  lappend ::eco_spef_edits [list [$net getName] $old $new $cell]
}

proc spef_plain {name} {
  return [string map {\\ {}} $name]
}

# Instance pin "inst/pin" as a SPEF node name
proc spef_pin {map pin} {
  set inst [spef_plain [file dirname $pin]]
  set term [file tail $pin]
  if {[dict exists $map $inst]} {
    return "[dict get $map $inst]:$term"
  }
  return "$inst:$term"
}

proc spef_section_edit {lines map edits} {
  foreach edit $edits {
    lassign $edit net old new cell
    set old_node [spef_pin $map $old]
    set new_node [spef_pin $map $new]
    set pattern "(^| )[string map {* \\* . \\. [ \\[ ] \\] $ \\$} $old_node]( |$)"
    set lines [lmap line $lines {
      if {[string match "\\*I $old_node *" $line]} {
        set line "*I $new_node I *D $cell"
      } else {
        regsub -all $pattern $line "\\1$new_node\\2" line
      }
      set line
    }]
  }
  return $lines
}

proc spef_edit {source target} {
  set by_net [dict create]
  foreach edit $::eco_spef_edits {
    dict lappend by_net [spef_plain [lindex $edit 0]] $edit
  }
  set input [open $source r]
  set output [open $target w]
  set map [dict create]
  set index_edits [dict create]
  set in_map 0
  set section {}
  set current ""
  set edited 0
  while {[gets $input line] >= 0} {
    if {$in_map} {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set map [spef_plain $name] $index
      } elseif {[string match {\**} $line]} {
        set in_map 0
        dict for {name edits} $by_net {
          if {[dict exists $map $name]} {
            dict set index_edits [dict get $map $name] $edits
          }
        }
      }
    }
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set current [expr {[dict exists $index_edits $name] ? $name : ""}]
      set section {}
    }
    if {$current eq ""} {
      puts $output $line
      continue
    }
    lappend section $line
    if {[string match {\*END*} $line]} {
      foreach edited_line [spef_section_edit $section $map [dict get $index_edits $current]] {
        puts $output $edited_line
      }
      incr edited
      set current ""
    }
  }
  close $input
  close $output
  if {$edited != [dict size $index_edits]} {
    utl::error FLW 873 "top_branch_balance: [dict size $index_edits] nets to edit in $source, $edited edited"
  }
  return $edited
}

proc eco_reannotate {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set target $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
    set edited [spef_edit $::env(OBJECTS_DIR)/5_3_fillcell_$corner.spef $target]
    read_spef -corner $corner $target
  }
  puts "top_eco: extraction read again with [llength $::eco_spef_edits] edits, on $edited of its nets"
}

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock input of a tree cell
proc branch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# Whether a clock gate lies between a net and the clk port; a net of
# another clock counts as gated
proc branch_gated {net} {
  while {$net ne "NULL"} {
    set driver [branch_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[$net getName] ne "clk"}]
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [branch_input $inst]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Register clock pins below a net, through buffers and inverters
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *lgcp* $name]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc branch_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 872 "top_branch_balance: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Slow-corner latency of an instance pin, in ns
proc branch_latency {iterm} {
  set pin [branch_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  # The tile abstract's clock pin holds no arrival of its own, so its tap's
  # output stands in for it (the tap is placed at the pin).
  if {![dict exists $times clk slow] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    set driver [branch_driver [$iterm getNet]]
    if {$driver ne "NULL"} {
      set times [::clock_arrival::at_vertex [lindex [[branch_pin $driver] vertices] 0] rise]
    }
  }
  if {![dict exists $times clk slow]} {
    utl::error FLW 870 "top_branch_balance: no slow latency of clk at [get_full_name $pin]: $times"
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

# A step buffer in front of one clock input
proc branch_step {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  # The tree stage's steps keep their names, so the change's count on
  # from the first free one.
  while {[$block findInst "branch_step_$::branch_step_count"] ne "NULL" \
      || [$block findNet "branch_step_${::branch_step_count}_net"] ne "NULL"} {
    incr ::branch_step_count
  }
  set name "branch_step_$::branch_step_count"
  incr ::branch_step_count
  set inst [odb::dbInst_create $block $::branch_step_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  eco_spef_rename $net $pin "$name/A" sg13g2_buf_2
  $iterm disconnect
  $iterm connect $output
}

# Branches of clk: every clock gate not behind another one, and every SRAM's
# clock buffer, each with its clock input and its sinks
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match RM_* $master]} {
      set clock_pin [$inst findITerm A_CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set buffer [[branch_driver [$clock_pin getNet]] getInst]
      set input [branch_input $buffer]
      set output [[branch_driver [$clock_pin getNet]] getInst]
      set output [$output findITerm X]
    } else {
      continue
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[branch_gated [$input getNet]]} {
      continue
    }
    set sinks [branch_sinks [$output getNet]]
    if {[llength $sinks] > 0} {
      lappend branches [list [$inst getName] $input $sinks]
    }
  }

  # Registers that no gate serves are branches of their own: on T30 they
  # were the early end (2.09 ns, against 2.22 ns for every gated branch).
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [branch_gated [$clock_pin getNet]]} {
      continue
    }
    lappend branches [list [$inst getName] $clock_pin [list $clock_pin]]
  }
  return $branches
}

proc balance_clock_branches {window inside rounds refresh} {
  set block [ord::get_db_block]
  lassign $inside inside_min inside_max
  set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "moment_tile"} continue
    set inst
  }]
  set branches [clock_branches]
  set stepped 0
  set start ""
  for {set round 0} {$round <= $rounds} {incr round} {
    # The arrivals are read from the timing graph's paths, which only a
    # timing update fills.
    sta::worst_slack_cmd max
    set tile_pins [lmap tile $tiles {branch_latency [$tile findITerm clk]}]
    set tile_low [expr {[tcl::mathfunc::min {*}$tile_pins] + $inside_min}]
    set tile_high [expr {[tcl::mathfunc::max {*}$tile_pins] + $inside_max}]
    set ranges {}
    foreach branch $branches {
      lassign $branch name input sinks
      set latencies [lmap sink $sinks {branch_latency $sink}]
      lappend ranges [list $name $input [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
    set low [tcl::mathfunc::min $tile_low {*}[lmap range $ranges {lindex $range 2}]]
    set high [tcl::mathfunc::max $tile_high {*}[lmap range $ranges {lindex $range 3}]]

    # The window ends at the latest sink, since steps only delay, and holds
    # the tiles' registers. It is fixed in the first round.
    if {$start eq ""} {
      set start [expr {$high - $window}]
      if {$start > $tile_low} {
        utl::warn FLW 871 [format "top_branch_balance: the latest sink, %.3f ns, is more than the window after the tiles' earliest register, %.3f ns" \
          $high $tile_low]
        set start $tile_low
      }
    }
    set end [expr {$start + $window}]
    set early [lmap range $ranges {
      if {[lindex $range 2] >= $start} continue
      set range
    }]
    puts [format "top_branch_balance: round %d: sinks %.3f to %.3f ns (%.3f), tiles' registers %.3f to %.3f ns, window %.3f to %.3f ns, %d of %d branches early" \
      $round $low $high [expr {$high - $low}] $tile_low $tile_high $start $end [llength $early] [llength $ranges]]
    if {[llength $early] == 0 || $round == $rounds} {
      break
    }

    foreach range $early {
      lassign $range name input first last
      if {$last + $::branch_step_delay > $end} {
        puts [format "top_branch_balance: %s early at %.3f ns, but a step would take its end %.3f ns past the window" $name $first $last]
        continue
      }
      # Steps that the branch's distance from the window asks for, but one
      # fewer than would fill it, so that the next round measures again
      set steps [expr {max(1, int(floor(($start - $first) / $::branch_step_delay)))}]
      set steps [expr {min($steps, int(floor(($end - $last) / $::branch_step_delay)))}]
      for {set step 0} {$step < $steps} {incr step} {
        branch_step $input
        incr stepped
      }
      puts [format "top_branch_balance: %s %.3f to %.3f ns, %d steps" $name $first $last $steps]
    }
    {*}$refresh
  }
  puts "top_branch_balance: $stepped steps"
}
