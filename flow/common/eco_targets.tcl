# Endpoints below the ECO margins in one mode at one corner, from a routed
# database and its extracted parasitics. One corner a session, as at sign-off,
# so that generated clocks take no latency from another corner.
set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)
set mode $::env(ECO_MODE)
# The hold list reaches the larger margin, which the ECO gives the pins of hardened blocks.
set hold_margin [expr {max($::env(ECO_HOLD_MARGIN), $::env(ECO_BLOCK_HOLD_MARGIN))}]
set setup_margin $::env(ECO_SETUP_MARGIN)
set path_limit 100000

# INPUTS
set macro_libs [lmap lib $::env(ECO_MACRO_LIBS) { string map [list @CORNER@ $corner] $lib }]
foreach file [concat [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] $macro_libs] {
  if {![file readable $file]} {
    error "eco_targets: missing input $file"
  }
}

# LIBRARIES AND LAYOUT
# The platform's second FF SIMPLE library (250407) is left out, as in its own lists.
set libs {}
foreach vt $::env(VT_LIST) {
  lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]
}
if {[llength $libs] != 5 * [llength $::env(VT_LIST)]} {
  error "eco_targets: found [llength $libs] $corner libraries for $::env(VT_LIST)"
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Setup is judged at the slow corner only, hold at both.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set out [open $::env(TARGETS_FILE) w]
puts $out "mode\tcorner\tcheck\tendpoint\tslack_ps"
foreach side $checks {
  set check [dict get {max setup min hold} $side]
  set margin [expr {$side eq "min" ? $hold_margin : $setup_margin}]
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e29} {
    error "eco_targets: no constrained $check path in $mode at $corner"
  }
  puts $out "$mode\t$corner\t$check\t*\t[format %.2f $worst]"

  set ends [find_timing_paths -path_delay $side -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $ends] >= $path_limit} {
    error "eco_targets: $check list in $mode at $corner cut at $path_limit endpoints"
  }

  # An endpoint in several path groups keeps its worst slack.
  set found [dict create]
  foreach path_end $ends {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  foreach name [lsort -dictionary [dict keys $found]] {
    puts $out "$mode\t$corner\t$check\t$name\t[format %.2f [dict get $found $name]]"
  }
  puts "eco_targets: $mode $corner $check worst [format %.2f $worst] ps, [dict size $found] endpoints below $margin ps"
}

# LISTED ENDPOINTS
# After the ECO, the endpoints that it changed are reported whatever their slack.
if {[info exists ::env(ECO_LISTED_FILE)]} {
  set stream [open $::env(ECO_LISTED_FILE)]
  set names [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  foreach name $names {
    set name [lindex [split $name \t] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco_targets: listed endpoint $name is not in the design"
    }
    # Case analysis can leave an endpoint untimed in a mode (scan inputs in func).
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $ends] ? [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "-"}]
    puts $out "$mode\t$corner\tlisted\t$name\t$slack"
  }
}
close $out
