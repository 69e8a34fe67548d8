# LIBERTY OF THE CORNER
# The standard cells come from the platform, as the flow and sign-off read
# them, the SRAMs from the kit and the tile from its hand-off views. The
# kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
switch $::env(HANDOFF_CORNER) {
  slow {
    set cell_corner slow_1p08V_125C
    set memory_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set memory_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL no Liberty for the corner $::env(HANDOFF_CORNER)"
    exit 1
  }
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
if {[info exists ::env(HANDOFF_TILE_VIEWS)]} {
  foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  lappend libraries $::env(HANDOFF_TILE_VIEWS)/moment_tile_$::env(HANDOFF_CORNER).lib
}
foreach library $libraries {
  if {![file readable $library]} {
    puts "FAIL cannot read $library"
    exit 1
  }
  read_liberty $library
}
