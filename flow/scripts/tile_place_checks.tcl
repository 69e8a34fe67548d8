# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the project's SDC is
# read again with its messages captured.
sta::redirect_string_begin
read_sdc $::env(TILE_SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found} $messages]

# ENDPOINTS
set constrained [check_setup -verbose]

# SUPPLIES
# ORFS joins the supply pins of the cells that repair adds only at the final
# report, so they are joined here before the grid is checked.
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_pins
    }
  }
}
set broken_nets {}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net }] } {
    lappend broken_nets $net
  }
}

if { $unmatched > 0 || !$constrained || $open_pins > 0 || [llength $broken_nets] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  utl::error FLW 821 "Placed tile fails: $unmatched unmatched names in the SDC,\
    check_setup [expr { $constrained ? "clean" : "not clean" }],\
    $open_pins open supply pins, grid broken on {$broken_nets}."
}
