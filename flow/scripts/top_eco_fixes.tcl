source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# LAST FIXES
# Sign-off of run C3 read two slews over their limits on nets that the flow's
# own extraction had left within them:
# - rd_en, from _59869_ (sg13g2_a21oi_2) to the enables of bank 0 of the row
#   buffer about 300 um away and to a buffer beside it: 0.625 ns at the two
#   SRAM pins at the slow corner, against the macro's 0.595 ns. A buf_8
#   beside the driver now takes the two SRAM pins.
# - clock_balance_89_net, a step buffer (sg13g2_buf_2) of the tree to seven
#   product registers of the ellipse unit over 100 um: 153.5 ps at their
#   clock pins at the typical corner, against 150 ps. The step becomes a buf_4.
# Each cell is checked against the master that the fix expects, so a change
# upstream stops the stage instead of fixing the wrong cell.
proc expect_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "top_eco_fixes: $name is not a $master"
  }
  return $inst
}
set driver [expect_cell _59869_ sg13g2_a21oi_2]
set step [expect_cell clock_balance_89 sg13g2_buf_2]
set enables {}
foreach pin [get_pins -of_objects [get_nets rd_en]] {
  if {[string match {u_row_buffer.g_bank*0*.u_sram.u_macro/B_[MR]EN} [get_full_name $pin]]} {
    lappend enables $pin
  }
}
if {[llength $enables] != 2} {
  error "top_eco_fixes: rd_en reaches [llength $enables] enables of bank 0, not 2"
}

remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

lassign [$driver getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets rd_en] -load_pins $enables \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name eco_enable_buffer -net_name eco_enable_net
replace_cell clock_balance_89 sg13g2_buf_4
set buffer ""
foreach inst [$block getInsts] {
  if {[string match eco_enable_buffer* [$inst getName]]} {
    set buffer $inst
  }
}
if {$buffer eq ""} {
  error "top_eco_fixes: the enable buffer was not inserted"
}
$buffer setPlacementStatus PLACED
$step setPlacementStatus PLACED

set nets {}
foreach inst [list $driver $buffer $step] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets [$net getName] 1
    }
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
puts "top_eco_fixes: [$buffer getName] on rd_en, clock_balance_89 at size 4, nets [join [dict keys $nets] {, }] routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_7_fixes_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set left [check_antennas -report_file $::env(REPORTS_DIR)/5_7_fixes_antennas.log]
puts "top_eco_fixes: $left antenna violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
