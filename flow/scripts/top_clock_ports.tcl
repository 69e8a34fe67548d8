# CLOCK PORT NETS
# The nets from the clock ports to their first buffers lose the tree's
# double-spacing rule. Their pins stand one track from the reset pins, and
# with the rule the detailed router left a spacing violation at clk that no
# iteration removed (run T14c).
set block [ord::get_db_block]
foreach name {clk clk_cfg} {
  set net [[$block findBTerm $name] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "top_clock_ports: $name without its non-default rule"
  }
}
