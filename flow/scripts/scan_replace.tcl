# SCAN FLOPS
scan_replace

set block [ord::get_db_block]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port eq "NULL" } {
  utl::error FLW 801 "Scan enable port $::env(SCAN_ENABLE_PORT) not found."
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# SCAN ENABLE
# The data pin SCD stays open until the chains are stitched after placement.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || ![$master isSequential] } {
    continue
  }
  if { [$master findMTerm GCLK] ne "NULL" } {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  if { $enable_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" } {
    utl::error FLW 802 "[$inst getName] ([$master getName]) has no scan equivalent."
  }
  $enable_pin connect $enable_net
  incr scan_flops
}
utl::info FLW 803 "$scan_flops scan flops on $::env(SCAN_ENABLE_PORT)."
