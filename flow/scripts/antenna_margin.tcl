# Every net that the antenna check puts within MARGIN per cent of the limit
# gets a diode, and the changed nets are routed again, until a repair at that
# margin finds nothing. check_antennas leaves out each gate's own Metal1
# (up to 3.9 of the ratio limit of 200, on sg13g2_dlygate4sd3_1), and a
# router pass after a repair can lengthen a net that an earlier check passed.
proc antenna_margin {label margin route_args} {
  set rounds 0
  while {[repair_antennas -diode_only -ratio_margin $margin]} {
    incr rounds
    if {$rounds > 4} {
      utl::error FLW 896 "$label: nets within $margin% of the antenna limit after four rounds of repair"
    }
    detailed_route {*}$route_args
  }
  puts "$label: no net within $margin% of the antenna limit after $rounds rounds of repair"
}
