# SUPPLY NETS
# The SRAMs' periphery and array supplies both run on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# TopMetal1 pairs repeat about every 39 um, a whole number of times per tile
# step, with one pair in the middle of each tile channel, so that every channel
# row has both rails joined and no strap ends on a tile's edge. At twice that
# pitch the static drop estimate was 2.5%, over the top's share. TopMetal2
# pairs put the tiles' south edge halfway between two pairs. Offsets are to
# the first strap's centre line.
source [file join [file dirname [info script]] top_query.tcl]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set tiles [instances_of moment_tile]
lassign [box_of [lindex $tiles 0]] tile_x1 tile_y1 tile_x2 -
set tile_step [expr {[lindex [box_of [lindex $tiles 1]] 0] - $tile_x1}]
set channel_middle [expr {($tile_x2 + $tile_x1 + $tile_step) / 2}]
set tm1_pitch [expr {round($tile_step / round($tile_step / 38.4) * 200) / 200.0}]
set tm1_offset [expr {round(fmod($channel_middle - 5.0 - $core_x1, $tm1_pitch) * 200) / 200.0}]
set tm2_offset [expr {round(fmod($tile_y1 - 60.0 - $core_y1 + 100.0, 100.0) * 200) / 200.0}]
puts "top_pdn: TopMetal1 pitch $tm1_pitch um at offset $tm1_offset um, TopMetal2 offset $tm2_offset um"

# CORE GRID
# The TopMetal2 straps are the block's supply pins and run the full width of
# the die. They are 10 um wide, so every TopMetal2 line keeps at least 10 um
# from the next one (the kit asks for 5 um beside a line wider than 5 um).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2 -starts_with POWER

# Rails under every row
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs, 4 um straps 6 um apart
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch $tm1_pitch -offset $tm1_offset

# TopMetal2 pairs every 100 um, 10 um straps 10 um apart
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 100.0 -offset $tm2_offset \
  -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 over the whole macro. Metal5
# straps cross them and rise to the TopMetal1 straps of the core grid.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# TILE GRID
# The tiles' supply pins are their own TopMetal1 straps, which the TopMetal2
# straps above join directly.
define_pdn_grid -name tile_grid -macro -voltage_domains CORE -cells moment_tile
add_pdn_connect -grid tile_grid -layers {TopMetal1 TopMetal2}
