# ANTENNA REPAIR BELOW THE LIMIT
# The rule on the GDS also counts each gate's own Metal1, which
# check_antennas leaves out: up to 3.9 of the ratio limit of 200 (the input of
# sg13g2_dlygate4sd3_1) and up to 1.3 more at a port's pin. The repair's
# -ratio_margin tightens only the partial ratios, and the technology LEF
# gives the metals a cumulative ratio alone, so the cumulative limit of each
# metal is lowered to LIMIT for the repair and put back before the database
# is written. Diodes go in, and the changed nets are routed again, until a
# check at that limit finds nothing.
proc antenna_repair {label limit route_args} {
  set tech [[ord::get_db] getTech]
  set rules {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set rule [[$tech findLayer $layer] getDefaultAntennaRule]
    if {$rule eq "NULL" || [$rule getCAR] <= $limit} {
      utl::error FLW 897 "$label: $layer has no cumulative antenna ratio above $limit to lower"
    }
    lappend rules $rule [$rule getCAR]
    $rule setCAR $limit
  }

  # The repair's return value stayed true after a round that found nothing
  # (a trial on run C8's tile), so the check decides each round.
  set rounds 0
  while {[check_antennas] > 0} {
    incr rounds
    if {$rounds > 4} {
      utl::error FLW 898 "$label: nets over the antenna ratio of $limit after four rounds of repair"
    }
    repair_antennas -diode_only
    detailed_route {*}$route_args
  }
  set left [check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log]
  puts "$label: $left antenna violations at a cumulative ratio of $limit after $rounds rounds of repair"

  foreach {rule ratio} $rules {
    $rule setCAR $ratio
  }
  return $left
}
