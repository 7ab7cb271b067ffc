# Setup and hold slack of the ECO's changed endpoints in one mode at one
# corner, one session a corner as at sign-off.
set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)
set mode $::env(ECO_MODE)

# LIBRARIES AND LAYOUT
set libs {}
foreach vt $::env(VT_LIST) {
  lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]
}
if {[llength $libs] != 5 * [llength $::env(VT_LIST)]} {
  error "eco_paths: found [llength $libs] $corner libraries for $::env(VT_LIST)"
}
foreach lib [concat $libs [lmap lib $::env(ECO_MACRO_LIBS) { string map [list @CORNER@ $corner] $lib }]] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINTS
proc slack_to {side object} {
  set ends [find_timing_paths -path_delay $side -to $object -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return "-"
  }
  format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set list [open $::env(ENDPOINT_FILE)]
set out [open $::env(OUTPUT_FILE) w]
puts $out "mode\tcorner\tendpoint\tsetup_ps\thold_ps"
set count 0
foreach endpoint [split [read $list] "\n"] {
  if {$endpoint eq ""} continue
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    error "eco_paths: no pin $endpoint"
  }
  puts $out "$mode\t$corner\t$endpoint\t[slack_to max $pin]\t[slack_to min $pin]"
  incr count
}
close $list
close $out
puts "eco_paths: $mode $corner, $count endpoints"
