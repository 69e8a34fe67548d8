source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# OpenRCX rewrites the wires that it reads, and the detailed router then
# misreads them (DRT-1010, thousands of false shorts), so the extraction for
# the engineering change runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_3_fillcell.spef

# Sign-off reads the same extraction with its capacitance scaled by 1.12 at
# the slow corner and by 0.88 at the fast corner (the C_UNIT of its SPEF
# files). The change reads copies with those units, one a corner.
set source [open $::env(OBJECTS_DIR)/5_3_fillcell.spef r]
set text [read $source]
close $source
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  utl::error FLW 860 "eco_extract: no '*C_UNIT 1 PF' line in the extraction"
}
foreach {corner unit} {slow 1.12 fast 0.88} {
  set copy [open $::env(OBJECTS_DIR)/5_3_fillcell_$corner.spef w]
  puts -nonewline $copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $unit PF"] $text]
  close $copy
}

