# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)

# LIBRARIES AND LAYOUT
# The platform's second FF SIMPLE library (250407) is left out, as in its own lists.
foreach vt $::env(VT_LIST) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*] {
    read_liberty $lib
  }
}

# Macro views of the same corner, with the corner's name in place of @CORNER@
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty [string map [list @CORNER@ $corner] $lib]
  }
}
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$::env(LEVEL)_$corner.spef
read_spef $::env(VIEW_DIR)/$::env(LEVEL)_$corner.spef

# CONSTRAINTS
# The views leave out the driving cell, which the top would count a second time.
set ::env(VIEW_NO_DRIVER) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(LEVEL)_$corner $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib
report_checks -path_delay min_max -format end > $::env(VIEW_DIR)/$::env(LEVEL)_$corner.checks.txt
