proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL setting $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable { path } {
  if { ![file readable $path] } {
    puts "FAIL cannot read $path"
    exit 1
  }
  return $path
}

# The Liberty gives each cell's function only. Areas are the LEF sizes held
# in each database.
read_liberty [readable $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

set stage_dir [setting STAGE_DIR]
set stages [setting STAGES]
foreach stage $stages {
  readable [file join $stage_dir $stage.odb]
}

# NAMES
# Each class that takes cells from several steps is split by the name that
# the step gives its cells. A name matches the first pattern of its class
# that fits.
set name_groups {
  clock {
    {clkbuf_* "tree builder, buffers"}
    {clkload* "tree builder, dummy loads"}
    {clock_structure_* "top clock structure"}
    {clock_split_* "clock fanout split"}
    {clock_balance_* "clock balance steps"}
    {port_balance_* "port register balance"}
    {branch_step_* "clock branch balance"}
    {eco_clock_* "change, spread leaves"}
  }
  hold {
    {hold* "hold repair"}
    {eco_hold_* "change, delay cells"}
  }
  repair {
    {place* "timing-driven placement"}
    {input* "port buffers"}
    {output* "port buffers"}
    {scan_in_buffer_* "scan port buffers"}
    {scan_out_buffer_* "scan port buffers"}
    {wire* "design repair, wire length"}
    {max_length* "design repair, wire length"}
    {max_cap* "design repair, capacitance"}
    {fanout* "design repair, fanout"}
    {load_slew* "design repair, slew"}
    {rebuffer* "setup repair, rebuffering"}
    {split* "setup repair, load split"}
    {test_mode_root "change, test_mode tree"}
    {test_mode_u_tile* "change, test_mode tree"}
    {eco_enable_buffer* "last fixes, SRAM enable slew"}
    {sram_pin_buffer* "SRAM pin step, input slew"}
  }
  diodes {
    {ANTENNA_* "router antenna repair"}
    {tile_edge_diode_* "tile edge diodes"}
    {sram_pin_diode_* "SRAM pin diodes"}
  }
}

proc name_group { class name } {
  global name_groups
  if { ![dict exists $name_groups $class] } {
    return ""
  }
  foreach entry [dict get $name_groups $class] {
    if { [string match [lindex $entry 0] $name] } {
      return [lindex $entry 1]
    }
  }
  return ""
}

# CELL FUNCTION
set master_cache [dict create]

proc master_info { master } {
  global master_cache
  set name [$master getName]
  if { [dict exists $master_cache $name] } {
    return [dict get $master_cache $name]
  }
  set info [dict create block [$master isBlock] type [$master getType] liberty 0 buffer 0 inverter 0 \
    register 0 clock_pins {}]
  set cell [get_lib_cells -quiet */$name]
  if { $cell ne "" } {
    dict set info liberty 1
    dict set info buffer [get_property $cell is_buffer]
    dict set info inverter [get_property $cell is_inverter]
    foreach pin [get_lib_pins -of_objects $cell] {
      if { [get_property $pin is_register_clock] } {
        dict set info register 1
      }
      if { [get_property $pin is_clock] } {
        dict lappend info clock_pins [get_name $pin]
      }
    }
  }
  dict set master_cache $name $info
  return $info
}

proc is_buffer_or_inverter { info } {
  return [expr { [dict get $info buffer] || [dict get $info inverter] }]
}

# CLOCK NETS
# The clock ports are found from the clock pins of the registers and clock
# gates back through buffers, inverters and gates. Every net reached from
# them forward through the same cells is a clock net, so dummy loads are
# found too.
proc clock_nets { block } {
  set stack {}
  foreach inst [$block getInsts] {
    set info [master_info [$inst getMaster]]
    foreach pin [dict get $info clock_pins] {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend stack [$iterm getNet]
      }
    }
  }
  set upstream [dict create]
  set roots {}
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $upstream [$net getId]] } {
      continue
    }
    dict set upstream [$net getId] 1
    if { [llength [$net getBTerms]] > 0 } {
      lappend roots $net
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set info [master_info [$driver getMaster]]
      set inputs {}
      if { [is_buffer_or_inverter $info] } {
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend inputs [$input getNet]
          }
        }
      } elseif { [is_clock_gate [$driver getMaster]] } {
        set inputs [lmap pin [dict get $info clock_pins] {[$driver findITerm $pin] getNet}]
      } else {
        continue
      }
      foreach input $inputs {
        if { $input ne "NULL" } {
          lappend stack $input
        }
      }
    }
  }

  set nets [dict create]
  set stack $roots
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $nets [$net getId]] } {
      continue
    }
    dict set nets [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set info [master_info [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if { [is_buffer_or_inverter $info] || ([is_clock_gate [$inst getMaster]] && $pin in [dict get $info clock_pins]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return [list [lsort -unique [lmap net $roots {$net getName}]] $nets]
}

proc is_clock_gate { master } {
  return [expr { [string match sg13g2_lgcp* [$master getName]] || [string match sg13g2_slgcp* [$master getName]] }]
}

proc on_clock_net { inst nets } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [[$iterm getNet] getId]] } {
      return 1
    }
  }
  return 0
}

# A name from the netlist: the synthesis tool's numbered cells and cells
# kept under an RTL instance path
proc netlist_name { name } {
  return [expr { [regexp {^_[0-9]+_$} $name] || [regexp {^u_[A-Za-z0-9_]*[.]} $name] }]
}

# CLASSES
# Every test is made for every cell, so a cell that passes none or two of
# them is found.
set class_order {logic flops gates clock hold repair diodes ties macros fill}
set class_titles {
  logic "logic"
  flops "flops"
  gates "clock gates"
  clock "clock buffers and inverters"
  hold "hold buffers"
  repair "repair buffers"
  diodes "diodes"
  ties "ties"
  macros "macros"
  fill "taps and fill"
}

proc classes_of { inst nets } {
  set master [$inst getMaster]
  set name [$inst getName]
  set info [master_info $master]
  set type [dict get $info type]
  set standard [expr { [dict get $info liberty] && ![dict get $info block] }]
  set tie [expr { [string match sg13g2_tiehi* [$master getName]] || [string match sg13g2_tielo* [$master getName]] }]
  set gate [is_clock_gate $master]
  set clock_cell [expr { $standard && [is_buffer_or_inverter $info] && [on_clock_net $inst $nets] }]
  set combinational [expr { $standard && ![dict get $info register] && !$tie && !$gate \
    && $type ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} && ![string match ENDCAP* $type] }]

  set found {}
  if { $combinational && [netlist_name $name] } {
    lappend found logic
  }
  if { $standard && [dict get $info register] } {
    lappend found flops
  }
  if { $gate } {
    lappend found gates
  }
  if { $clock_cell } {
    lappend found clock
  }
  if { $standard && [is_buffer_or_inverter $info] && [name_group hold $name] ne "" } {
    lappend found hold
  }
  if { $standard && [is_buffer_or_inverter $info] && [name_group repair $name] ne "" } {
    lappend found repair
  }
  if { $type eq "CORE_ANTENNACELL" } {
    lappend found diodes
  }
  if { $tie } {
    lappend found ties
  }
  if { [dict get $info block] } {
    lappend found macros
  }
  if { $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] } {
    lappend found fill
  }
  return $found
}

# Where a hold buffer leads: through buffers and inverters off the clock
# tree to the first other cells, named by their top-level instance
proc hold_target { inst nets } {
  set stack {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend stack [$iterm getNet]
    }
  }
  set seen [dict create]
  set targets [dict create]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    if { [llength [$net getBTerms]] > 0 } {
      dict set targets "output ports" 1
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set info [master_info [$load getMaster]]
      if { [dict get $info liberty] && [is_buffer_or_inverter $info] && ![dict exists $nets [$net getId]] } {
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend stack [$output getNet]
          }
        }
      } elseif { [dict get $info register] || [dict get $info block] } {
        set path [$load getName]
        if { [regexp {^([^.\\]+)[.\\]} $path -> module] } {
          dict set targets $module 1
        } elseif { [dict get $info block] } {
          dict set targets $path 1
        } else {
          dict set targets "top level" 1
        }
      } else {
        dict set targets "logic" 1
      }
    }
  }
  if { [dict size $targets] == 0 } {
    return "no load"
  }
  if { [dict size $targets] > 1 } {
    return "several ([join [lsort [dict keys $targets]] {, }])"
  }
  return [lindex [dict keys $targets] 0]
}

# STAGES
set counts [dict create]
set areas [dict create]
set groups [dict create]
set failures 0
set last [lindex $stages end]
foreach stage $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db [file join $stage_dir $stage.odb]
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    puts "FAIL $stage.odb holds no design"
    exit 1
  }
  set block [$chip getBlock]
  set unit [expr { double([$block getDbUnitsPerMicron]) }]

  lassign [clock_nets $block] roots nets
  puts "INFO $stage: [$block getName], [llength [$block getInsts]] instances, clock ports [join $roots {, }],\
[dict size $nets] clock nets"
  if { [llength $roots] == 0 } {
    puts "FAIL $stage: no clock port reaches a register"
    incr failures
  }

  foreach class $class_order {
    dict set counts $stage $class 0
    dict set areas $stage $class 0.0
  }
  set unclassified {}
  set doubles {}
  set holds [dict create]
  foreach inst [$block getInsts] {
    set found [classes_of $inst $nets]
    if { [llength $found] != 1 } {
      set master [[$inst getMaster] getName]
      if { [llength $found] == 0 } {
        lappend unclassified "[$inst getName] ($master)"
      } else {
        lappend doubles "[$inst getName] ($master: [join $found {, }])"
      }
      continue
    }
    set class [lindex $found 0]
    set master [$inst getMaster]
    dict set counts $stage $class [expr { [dict get $counts $stage $class] + 1 }]
    dict set areas $stage $class [expr { [dict get $areas $stage $class] + [$master getWidth] * [$master getHeight] / $unit / $unit }]
    set group ""
    if { $class in {clock hold repair diodes} } {
      set group [name_group $class [$inst getName]]
      if { $group eq "" } {
        set group "other"
      }
    } elseif { $class eq "macros" } {
      set group [$master getName]
    }
    if { $group ne "" } {
      set key "$class\t$group"
      if { ![dict exists $groups $key $stage] } {
        dict set groups $key $stage 0
      }
      dict set groups $key $stage [expr { [dict get $groups $key $stage] + 1 }]
    }
    if { $stage eq $last && $class eq "hold" } {
      dict incr holds [hold_target $inst $nets]
    }
  }

  if { [llength $unclassified] > 0 } {
    puts "FAIL $stage: [llength $unclassified] cells in no class, for example [join [lrange $unclassified 0 9] {; }]"
    incr failures
  }
  if { [llength $doubles] > 0 } {
    puts "FAIL $stage: [llength $doubles] cells in two classes, for example [join [lrange $doubles 0 9] {; }]"
    incr failures
  }
  set classified [tcl::mathop::+ {*}[dict values [dict get $counts $stage]]]
  if { $classified + [llength $unclassified] + [llength $doubles] != [llength [$block getInsts]] } {
    puts "FAIL $stage: $classified classified cells do not add up to [llength [$block getInsts]] instances"
    incr failures
  }
  odb::dbDatabase_destroy $db
}

# TABLE BY CLASS
# Counts and areas (um2) per stage. The total leaves out taps and fill,
# which follow it.
set widths [lmap stage $stages {expr { max(8, [string length $stage]) }}]
set header [format "%-28s" "class"]
foreach stage $stages width $widths {
  append header [format " %*s %11s" $width $stage "area"]
}
puts ""
puts $header
proc table_row { title values } {
  global widths
  set line [format "%-28s" $title]
  foreach value $values width $widths {
    lassign $value count area
    append line [format " %*d %11.0f" $width $count $area]
  }
  puts $line
}
foreach class $class_order {
  if { $class eq "fill" } {
    set totals {}
    foreach stage $stages {
      set count 0
      set area 0.0
      foreach member [lrange $class_order 0 end-1] {
        incr count [dict get $counts $stage $member]
        set area [expr { $area + [dict get $areas $stage $member] }]
      }
      lappend totals [list $count $area]
    }
    table_row "total without fill" $totals
  }
  table_row [dict get $class_titles $class] [lmap stage $stages {list [dict get $counts $stage $class] [dict get $areas $stage $class]}]
}
table_row "all instances" [lmap stage $stages {
  list [tcl::mathop::+ {*}[dict values [dict get $counts $stage]]] [tcl::mathop::+ {*}[dict values [dict get $areas $stage]]]
}]

# TABLE BY NAME
set labels [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign [split $key \t] class group
  dict set labels $key "[dict get $class_titles $class]: $group"
}
set label_width [tcl::mathfunc::max 16 {*}[lmap label [dict values $labels] {string length $label}]]
puts ""
set header [format "%-*s" $label_width "class and origin"]
foreach stage $stages width $widths {
  append header [format " %*s" $width $stage]
}
puts $header
foreach key [lsort [dict keys $groups]] {
  set line [format "%-*s" $label_width [dict get $labels $key]]
  foreach stage $stages width $widths {
    set count 0
    if { [dict exists $groups $key $stage] } {
      set count [dict get $groups $key $stage]
    }
    append line [format " %*d" $width $count]
  }
  puts $line
}

# HOLD BUFFERS BY MODULE
puts ""
puts "hold buffers of $last by the instance that they lead to"
set hold_total [dict get $counts $last hold]
foreach {target count} [lsort -stride 2 -index 1 -integer -decreasing $holds] {
  puts [format "  %-40s %6d %5.1f%%" $target $count [expr { 100.0 * $count / max($hold_total, 1) }]]
}

# VERDICT
set summary "[dict get $counts $last logic] logic cells, $hold_total hold buffers,\
[tcl::mathop::+ {*}[lmap class [lrange $class_order 0 end-1] {dict get $counts $last $class}]] cells without fill in $last"
if { $failures > 0 } {
  puts "FAIL cell classes: $failures problems over [llength $stages] databases; $summary"
  exit 1
}
puts "PASS cell classes: every cell of [llength $stages] databases is in exactly one class; $summary"
