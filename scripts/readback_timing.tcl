# The top's netlist, SPEF and mode constraints from its hand-off views, with
# the tile's abstract LEF and Liberty as the integration would read them.
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(NETLIST_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file exists $file]} {
    puts "readback: FAIL missing input $file"
    exit 1
  }
}

# LIBRARIES AND DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)

set tiles [get_cells -filter "ref_name == mcast_tile" *]
set unlinked [get_cells -filter "is_hierarchical == 1" *]
if {[llength $tiles] != 8 || [llength $unlinked] != 0} {
  puts "readback: FAIL [llength $tiles] tiles linked to the tile views, [llength $unlinked] instances without a cell"
  exit 1
}

read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# FIGURES
report_parasitic_annotation
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "readback: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  $::env(MODE) $::env(CORNER) $setup $setup_total $hold $hold_total]
