# PORT REGISTER BALANCE
# Sign-off holds the registers on port paths within 0.5 ns of their clock's
# mean arrival at the slow corner ('signoff help timing', clocks), the mean
# taken over all of the clock's registers, midway between early and late.
# In run T23 clk_cfg's mean was 1.916 ns and u_cfg.u_slave.hold_wdata[0],
# behind the data clock gate and a split leaf, came at 2.435 ns (0.519 ns
# over). clk_cfg has only 100 registers, so its mean can be raised: while a
# port register stands more than the bound after the mean, every register
# before the mean gets one sg13g2_buf_2 step, grouped by clock net and by
# square of 150 um so that each step stays beside its registers; while one
# stands more than the bound before the mean, the early port registers get
# steps likewise. The latencies are those of the SDC's own measure
# (/opt/signoff/sdc.tcl, which the constraints source) on the change's
# extraction, and the steps' own short nets have no parasitics yet.
if {[namespace exists ::clock_arrival] == 0} {
  source /opt/signoff/sdc.tcl
}
set ::port_step_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::port_step_count 0

# Instance names of the registers on paths from the data input ports or to
# the data output ports (prefixes pix_, res_ and cfg_). The flow's
# constraints leave scan_en and test_mode free, which would make every scan
# register a port register; the resets are timed by set_max_delay alone.
proc port_register_names {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports {pix_* res_* cfg_*}] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}

# {instance latency} of a clock's registers at one corner, and the mean
proc port_latencies {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 860 "top_port_balance: no latency of $clock at corner $corner"
  }
  set list {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend list [list [sta::get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e9}] $pin]
    }
  }
  return [list $list [expr {[dict get $means $corner] * 1e9}]]
}

proc port_step {pins} {
  set block [ord::get_db_block]
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set name "port_balance_$::port_step_count"
  incr ::port_step_count
  set inst [odb::dbInst_create $block $::port_step_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

proc balance_port_registers {clock corner bound {rounds 4}} {
  set ports [port_register_names]
  for {set round 0} {$round <= $rounds} {incr round} {
    lassign [port_latencies $clock $corner] list mean
    set port_list {}
    foreach entry $list {
      if {[dict exists $ports [lindex $entry 0]]} {
        lappend port_list $entry
      }
    }
    set sorted [lsort -real -index 1 $port_list]
    set early [expr {$mean - [lindex $sorted 0 1]}]
    set late [expr {[lindex $sorted end 1] - $mean}]
    puts [format "top_port_balance: %s round %d: mean %.3f ns over %d registers, %d port registers %.3f ns before and %.3f ns after it" \
      $clock $round $mean [llength $list] [llength $port_list] $early $late]
    if {($early <= $bound && $late <= $bound) || $round == $rounds} {
      break
    }
    # Registers to step: the early half when a port register is late, the
    # early port registers when one is early
    set chosen {}
    foreach entry $list {
      lassign $entry inst latency pin
      if {($late > $bound && $latency < $mean) \
          || ($early > $bound && [dict exists $ports $inst] && $latency < $mean - $bound + 0.1)} {
        lappend chosen $pin
      }
    }
    set groups [dict create]
    foreach pin $chosen {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [list [[$iterm getNet] getName] [expr {$x / 150000}] [expr {$y / 150000}]] $pin
    }
    dict for {key pins} $groups {
      port_step $pins
    }
    puts "top_port_balance: $clock round $round: [llength $chosen] registers in [dict size $groups] groups get a step"
  }
  if {$early > $bound || $late > $bound} {
    utl::warn FLW 861 [format "top_port_balance: %s port registers still %.3f ns before and %.3f ns after the mean" $clock $early $late]
  }
}
