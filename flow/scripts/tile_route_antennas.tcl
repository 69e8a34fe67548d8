source [file join [file dirname [info script]] antenna_limit.tcl]
antenna_repair tile_route_antennas $::env(TILE_ANTENNA_LIMIT) $::all_args
