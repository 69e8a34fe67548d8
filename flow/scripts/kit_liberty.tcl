# KIT LIBERTY
# The flat check times the standard cells with the kit's own Liberty
# (revision 0.1.4) and sign-off with the platform's copy (0.1.3), whose
# delays are some 2% shorter. The engineering change and its hold stage
# repair on the kit's, so that both readings meet: repaired on the
# platform's copy, run T25 missed flat hold by 0.005 ns at 2 endpoints.
# Sourced before load_design, which reads the Liberty files named here.
set kit_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
foreach corner {SLOW FAST} {
  set libs [string map [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_ $kit_lib_dir/sg13g2_stdcell_] $::env(${corner}_LIB_FILES)]
  if {[llength [lsearch -all $libs $kit_lib_dir/*]] != 1} {
    error "kit_liberty: no standard-cell Liberty of the platform in ${corner}_LIB_FILES"
  }
  set ::env(${corner}_LIB_FILES) $libs
}
