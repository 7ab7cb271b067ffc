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
source [file join [file dirname [info script]] eco_pins.tcl]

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
# The second query before the ECO only adds the slack of its targets.
set out [open $::env(TARGETS_FILE) w]
puts $out "mode\tcorner\tcheck\tendpoint\tslack_ps"
set sides [expr {[info exists ::env(ECO_TARGET_LISTS)] ? {} : {max min}}]
foreach side $sides {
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

# TARGETS
# Before the ECO these are the hold endpoints of the lists that lie below
# their own margin in some mode and corner, and after it the endpoints in the
# change list. Each gets its own setup and hold slack and the worst setup
# slack of the other paths through the net that its chain splits, which the
# chain does not lengthen but whose wires are routed again.
# Case analysis can leave an endpoint untimed in a mode.
proc slack_to {side object} {
  set ends [find_timing_paths -path_delay $side -to $object -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "-"
  }
  format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc other_setup {net endpoint} {
  set ends [find_timing_paths -path_delay max -through $net -group_path_count 2 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    if {[get_full_name [$path_end pin]] ne $endpoint} {
      return [format %.2f [sta::time_sta_ui [$path_end slack]]]
    }
  }
  return "-"
}

proc read_rows {file} {
  if {![file readable $file]} {
    error "eco_targets: missing input $file"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  return $lines
}

set targets [dict create]
if {[info exists ::env(ECO_TARGET_LISTS)]} {
  foreach file $::env(ECO_TARGET_LISTS) {
    set lines [read_rows $file]
    if {[lindex $lines 0] ne "mode\tcorner\tcheck\tendpoint\tslack_ps"} {
      error "eco_targets: $file does not start with the target header"
    }
    foreach line [lrange $lines 1 end] {
      lassign [split $line \t] list_mode list_corner check endpoint slack
      if {$check eq "hold" && $endpoint ne "*" && $slack < [hold_margin $endpoint]} {
        dict set targets $endpoint [get_nets -of_objects [load_pin $endpoint]]
      }
    }
  }
}

if {[info exists ::env(ECO_LISTED_FILE)]} {
  set lines [read_rows $::env(ECO_LISTED_FILE)]
  set header [split [lindex $lines 0] \t]
  set endpoint_column [lsearch -exact $header endpoint]
  set net_column [lsearch -exact $header net]
  if {$endpoint_column < 0 || $net_column < 0} {
    error "eco_targets: $::env(ECO_LISTED_FILE) has no endpoint and net columns"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set name [lindex $fields $net_column]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "eco_targets: net $name of a listed endpoint is not in the design"
    }
    dict set targets [lindex $fields $endpoint_column] $net
  }
}

dict for {endpoint net} $targets {
  set object [endpoint_object $endpoint]
  puts $out "$mode\t$corner\tendpoint_hold\t$endpoint\t[slack_to min $object]"
  puts $out "$mode\t$corner\tendpoint_setup\t$endpoint\t[slack_to max $object]"
  puts $out "$mode\t$corner\tnet_setup\t$endpoint\t[other_setup $net $endpoint]"
}
if {![llength $sides]} {
  puts "eco_targets: $mode $corner slack of [dict size $targets] target endpoints"
}
close $out
