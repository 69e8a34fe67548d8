# ECO_EXTRACT_DB names the database: 5_3_fillcell (the routed flow, for the
# change) by default, or 5_route (the change, for its hold stage).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[env_var_exists_and_non_empty ECO_EXTRACT_DB] ? $::env(ECO_EXTRACT_DB) : "5_3_fillcell"}]
switch -- $stage {
  5_3_fillcell {load_design 5_3_fillcell.odb 5_1_grt.sdc}
  5_route {load_design 5_route.odb 5_route.sdc}
  default {utl::error FLW 861 "eco_extract: no database $stage"}
}

# OpenRCX rewrites the wires that it reads, and the detailed router then
# misreads them (DRT-1010, thousands of false shorts), so the extraction for
# the engineering change runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$stage.spef

# Sign-off reads the same extraction with its capacitance scaled by 1.12 at
# the slow corner and by 0.88 at the fast corner (the C_UNIT of its SPEF
# files). The change reads copies with those units, one a corner.
set source [open $::env(OBJECTS_DIR)/$stage.spef r]
set text [read $source]
close $source
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  utl::error FLW 860 "eco_extract: no '*C_UNIT 1 PF' line in the extraction"
}
foreach {corner unit} {slow 1.12 fast 0.88} {
  set copy [open $::env(OBJECTS_DIR)/${stage}_$corner.spef w]
  puts -nonewline $copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $unit PF"] $text]
  close $copy
}

