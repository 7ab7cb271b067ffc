# Timing of one stage's database at one corner under one mode's constraints.
set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)

# The platform's second FF SIMPLE library (250407) is left out, as in its own lists.
foreach vt $::env(VT_LIST) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*] {
    read_liberty $lib
  }
}
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[llength [[ord::get_db_block] getNets]] && $::env(ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_wns
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_clock_skew
