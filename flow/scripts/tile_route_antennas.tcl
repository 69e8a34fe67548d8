source [file join [file dirname [info script]] antenna_margin.tcl]
antenna_margin tile_route_antennas $::env(TILE_ANTENNA_MARGIN) $::all_args
