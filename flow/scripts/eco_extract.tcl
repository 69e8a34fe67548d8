source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# OpenRCX rewrites the wires that it reads, and the detailed router then
# misreads them (DRT-1010, thousands of false shorts), so the extraction for
# the engineering change runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_3_fillcell.spef
