source [file join [file dirname [info script]] handoff_liberty.tcl]
read_db $::env(HANDOFF_ODB)

# The parasitics come first, so that the mean clock arrival includes the wires.
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
# With clock_tree_built set, the port budgets count from the mean clock
# arrival at the registers of this corner, as in sign-off, and the SDC
# resolves them to a reference register of the corner.
set clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# STANDALONE CONSTRAINTS
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
