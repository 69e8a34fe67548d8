read_db $::env(HANDOFF_ODB)

# Fill cells are left out. Antenna diodes stay, because they are devices for
# LVS and the parasitics name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)
