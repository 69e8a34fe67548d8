# OUTLINE CHECK
# Derives the outline from the tile's size and the floorplan settings and
# stops the flow unless it is the fixed outline of the configuration.

# MACRO SIZES
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tile_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "moment_tile"} {
    set tile_master [$inst getMaster]
  }
}
if {$tile_master eq ""} {
  error "top_outline: no instance of moment_tile in the netlist"
}
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

set site ""
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CORE
# The four tiles stand one step apart on the site grid from the core's west
# edge, so that no channel is wider than its limit, and the band reaches
# TOP_BAND_EXTENSION further east than the tile row. The tile row stands on
# the south band, and the core is rounded up to whole sites and rows.
set tile_step [expr {floor(($tile_width + $::env(TOP_TILE_CHANNEL)) / $site_width + 1e-6) * $site_width}]
set core_width [expr {ceil((3 * $tile_step + $tile_width + $::env(TOP_BAND_EXTENSION)) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($tile_height + $::env(TOP_BAND_HEIGHT)) / $row_height - 1e-6) * $row_height}]

# DIE
# The margin is rounded up to whole sites in x and whole rows in y, because the
# rows and tracks count from the die's origin.
set margin_x [expr {ceil($::env(TOP_CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(TOP_CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# FIXED OUTLINE
# DIE_AREA and CORE_AREA are fixed in the flow configuration; they must be
# the outline that the tile and the settings give, to the database unit.
set derived_die [list 0 0 $die_width $die_height]
set derived_core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
foreach name {DIE_AREA CORE_AREA} derived [list $derived_die $derived_core] {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    error "top_outline: $name is not set as four coordinates"
  }
  foreach fixed $::env($name) value $derived {
    if {![string is double -strict $fixed] || abs($fixed - $value) > 0.5 / $dbu} {
      error [format "top_outline: %s is {%s}, the tile and the settings give {%s}" $name $::env($name) \
        [join [lmap v $derived {format %.3f $v}]]]
    }
  }
}
puts "top_outline: tile $tile_width x $tile_height um, die $::env(DIE_AREA), core $::env(CORE_AREA)"
