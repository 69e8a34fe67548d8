# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# The TopMetal1 straps are the tile's supply pins, which the top's TopMetal2
# grid crosses. The tile has no ring.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins TopMetal1

# Rails under every row
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins

# Metal5 straps run along the middle of a row, 0.67 um clear of the rails,
# because the stacked vias from the rails to TopMetal1 need their Metal5 pads
# there. The offset is to the strap's centre line, and the pitch is 20 rows.
add_pdn_stripe -grid tile_grid -layer Metal5 -width 2.0 -pitch 75.6 -spacing 35.8 -offset 1.89

# TopMetal1 straps every 160 Metal2 tracks, power and ground half a pitch apart
add_pdn_stripe -grid tile_grid -layer TopMetal1 -width 2.2 -pitch 76.8 -spacing 36.2 -offset 18.0

# VIAS
add_pdn_connect -grid tile_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}
