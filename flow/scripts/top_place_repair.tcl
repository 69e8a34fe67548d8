# The detailed placement stage reads the platform's wire parasitics after
# the project's, so they are read again here.
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] top_channel_cells.tcl]

# SHARED TIE CELLS
source [file join [file dirname [info script]] tie_share.tcl]

# SETUP REPAIR
# The placement stage repairs only slew, capacitance and fanout, which leaves
# minimum-size drivers on the long wires between the band's units. Setup is
# repaired here on ideal clocks, so that the placed timing is judged after
# sizing. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
evict_channel_logic
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
