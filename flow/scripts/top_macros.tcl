source [file join [file dirname [info script]] top_query.tcl]

proc macro_size {inst_name} {
  set block [ord::get_db_block]
  set master [[$block findInst $inst_name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places lie on the site and row grid of the core, which is also the manufacturing grid.
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(($origin + $steps * $step) * 1000) / 1000.0}]
}

proc place_fixed {inst_name x y orientation} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach value [list $x $y] {
    if {[ord::microns_to_dbu $value] % $grid != 0} {
      error "top_macros: $inst_name at $x $y is off the manufacturing grid"
    }
  }
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
  puts [format "top_macros: %-60s %-3s at %9.3f %9.3f" $inst_name $orientation $x $y]
}

# CORE AND GRID
set block [ord::get_db_block]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set halo $::env(TOP_MACRO_HALO)

# TILES
# The tile row stands at the north of the core from its west edge, all R0, so
# that the tiles' south pins face the band.
set tiles [instances_of moment_tile]
if {[llength $tiles] != 4} {
  error "top_macros: expected 4 instances of moment_tile, found [llength $tiles]"
}
lassign [macro_size [lindex $tiles 0]] tile_width tile_height
set tile_step [snap [expr {$tile_width + $::env(TOP_TILE_CHANNEL)}] 0 $site_width down]
set tile_y [expr {round(($core_y2 - $tile_height) * 1000) / 1000.0}]

# ROW BUFFER
# Two rows of two at the southwest. The lower row is mirrored, so that the
# pins of all four face one channel between the rows. A column at the west
# edge stays free for the clock and reset entry, and the gap between the two
# columns lets the channel's nets up into the band.
set row_buffer [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $row_buffer] != 4} {
  error "top_macros: expected 4 instances of RM_IHPSG13_2P_512x32_c2_bm_bist, found [llength $row_buffer]"
}
lassign [macro_size [lindex $row_buffer 0]] ram2p_width ram2p_height
set west_x [snap [expr {$core_x1 + $::env(TOP_WEST_COLUMN)}] $core_x1 $site_width up]
set east_x [snap [expr {$west_x + $ram2p_width + $::env(TOP_SRAM_GAP)}] $core_x1 $site_width up]
set lower_y $core_y1
set upper_y [snap [expr {$core_y1 + $ram2p_height + $::env(TOP_SRAM_CHANNEL)}] $core_y1 $row_height up]
set row_buffer_east [expr {$east_x + $ram2p_width}]
set row_buffer_top [expr {$upper_y + $ram2p_height}]

# LUT AND RESULT BUFFER
# Stacked at the southeast and facing each other. The result buffer takes the
# lower place, at the corner nearest the result stream.
set rams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set lut [lsearch -all -inline -glob $rams *lut*]
set result_buffer [lsearch -all -inline -glob $rams *result*]
if {[llength $rams] != 2 || [llength $lut] != 1 || [llength $result_buffer] != 1} {
  error "top_macros: expected one LUT and one result buffer among RM_IHPSG13_1P_512x64_c2_bm_bist, found $rams"
}
lassign [macro_size $lut] ram1p_width ram1p_height
set stack_x [snap [expr {$core_x2 - $ram1p_width}] $core_x1 $site_width down]
set lut_y [snap [expr {$core_y1 + $ram1p_height + $::env(TOP_SRAM_CHANNEL)}] $core_y1 $row_height up]
set stack_top [expr {$lut_y + $ram1p_height}]

# FIT
# Every place is checked before any macro moves.
set middle_width [expr {$stack_x - $row_buffer_east - 2 * $halo}]
set band_top [expr {$tile_y - $halo}]
if {$middle_width < 0 || $row_buffer_top + $halo > $band_top || $stack_top + $halo > $band_top} {
  error [format "top_macros: the SRAMs do not fit in the band (middle %.2f um, band top %.2f um)" $middle_width $band_top]
}
puts [format "top_macros: tile channels %.2f um, middle of the band %.2f um wide, %.2f um of logic above the row buffer, %.2f um above the LUT" \
  [expr {$tile_step - $tile_width}] $middle_width [expr {$band_top - $row_buffer_top - $halo}] [expr {$band_top - $stack_top - $halo}]]

# PLACES
set tile_x $core_x1
foreach tile $tiles {
  place_fixed $tile $tile_x $tile_y R0
  set tile_x [expr {$tile_x + $tile_step}]
}
place_fixed [lindex $row_buffer 0] $west_x $lower_y MX
place_fixed [lindex $row_buffer 1] $east_x $lower_y MX
place_fixed [lindex $row_buffer 2] $west_x $upper_y R0
place_fixed [lindex $row_buffer 3] $east_x $upper_y R0
place_fixed $result_buffer $stack_x $core_y1 MX
place_fixed $lut $stack_x $lut_y R0
