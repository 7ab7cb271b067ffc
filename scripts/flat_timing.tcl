set failures 0
set mode $::env(MODE)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

proc fail {text} {
  incr ::failures
  puts "flat_timing: FAIL $text"
}

proc note {text} {
  puts "flat_timing: note $text"
}

proc finish {} {
  if {$::failures} {
    puts "flat_timing: $::failures failures in $::mode at $::corner"
    exit 1
  }
  puts "flat_timing: passed $::mode at $::corner"
  exit 0
}

# A Tcl error anywhere, in the constraints too, ends the run as a failure.
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  fail "cannot load the design: $message"
  finish
}

proc report_side {side} {
  set label [dict get {max setup min hold} $side]
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    fail "no constrained $label path in $::mode at $::corner"
    return
  }
  set slack [format %.2f $slack]
  report_tns -$side -digits 2
  if {$slack < 0} {
    fail "$label slack $slack ps in $::mode at $::corner"
    report_checks -path_delay $side -slack_max 0 -group_path_count $::path_count -format end
  } else {
    puts "flat_timing: ok $label slack $slack ps in $::mode at $::corner"
  }

  # Paths that cross a tile boundary
  set boundary [get_pins -quiet [lmap inst $::blocks { string cat $inst /* }]]
  if {![llength $boundary]} {
    fail "no tile pins to report crossing paths through"
    return
  }
  with_output_to_variable text [list report_checks -path_delay $side -through $boundary \
    -group_path_count $::path_count -format end]
  puts $text
  set crossing ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> value]} {
      if {$crossing eq "" || $value < $crossing} { set crossing $value }
    }
  }
  if {$crossing eq ""} {
    fail "no $label path crosses a tile boundary"
    return
  }
  puts "flat_timing: worst $label path across a tile boundary $crossing ps"
  report_checks -path_delay $side -through $boundary -fields {fanout cap slew} -digits 1
}

# SCAN ENABLE
# Shift leaves scan_en free, and both its edges must reach every scan flop's
# SE, every clock gate's SE and every scan_out gate within one shift cycle.
# Setup and hold are read at both corners. A sink with no timed path from the
# port fails, since it would not be checked at all.
proc sink_class {pin} {
  if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SE"} {
    return other
  }
  expr {[string match ICG* [get_property [$pin instance] ref_name]] ? "gate_enable" : "flop_enable"}
}

proc scan_enable_sinks {} {
  set sinks [dict create flop_enable 0 gate_enable 0]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set master [get_property $inst ref_name]
    if {[regexp {^SDF} $master]} {
      dict incr sinks flop_enable
    } elseif {[regexp {^ICG} $master]} {
      dict incr sinks gate_enable
    }
  }
  return $sinks
}

proc report_scan_enable {sinks gates} {
  set port [get_ports scan_en]
  set labels {flop_enable "scan flop SE" gate_enable "clock gate SE" other "other sink" scan_out_gate "scan_out gate"}
  foreach side {max min} {
    set label [dict get {max setup min hold} $side]
    foreach edge {rise fall} {
      set worst [dict create]
      set timed [dict create flop_enable 0 gate_enable 0 other 0]
      foreach path_end [find_timing_paths -path_delay $side -${edge}_from $port \
          -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set class [sink_class $pin]
        set slack [sta::time_sta_ui [$path_end slack]]
        dict incr timed $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
          dict set worst $class [list $slack [get_full_name $pin]]
        }
      }
      foreach path_end [find_timing_paths -path_delay $side -${edge}_from $port -through $gates \
          -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        dict incr timed scan_out_gate
        if {![dict exists $worst scan_out_gate] || $slack < [lindex [dict get $worst scan_out_gate] 0]} {
          dict set worst scan_out_gate [list $slack [get_full_name [$path_end pin]]]
        }
      }

      foreach class {flop_enable gate_enable scan_out_gate other} {
        set name [dict get $labels $class]
        if {![dict exists $worst $class]} {
          if {$class ne "other"} {
            fail "no $label path from scan_en $edge to a $name in $::mode at $::corner"
          }
          continue
        }
        lassign [dict get $worst $class] slack endpoint
        set count [dict get $timed $class]
        if {[dict exists $sinks $class] && $count != [dict get $sinks $class]} {
          fail "$label from scan_en $edge reaches $count of [dict get $sinks $class] ${name}s in $::mode at $::corner"
        }
        set text [format "%s %s %-4s %-13s %9.2f ps at %s (%d endpoints) in %s at %s" \
          scan_en $label $edge $name $slack $endpoint $count $::mode $::corner]
        if {$slack < 0} {
          fail $text
        } else {
          puts "flat_timing: ok $text"
        }
      }
      report_checks -path_delay $side -${edge}_from $port -fields {fanout cap slew} -digits 1
    }
  }
}

# RESET TO READY OUTPUTS
# The ready outputs must fall within one core cycle of rst_n. The fall runs
# through the synchronizer's clear arc, which the timer traces only with
# preset and clear arcs enabled, so this session enables them for this report
# alone and reads the arrival at each port.
set reset_ready_limit [expr {[info exists ::env(RESET_READY_LIMIT)] ? $::env(RESET_READY_LIMIT) : 909.0}]

proc report_reset_ready {} {
  set ports [get_ports {act_ready s_axi_awready s_axi_wready s_axi_arready link_ready[*]}]
  if {[llength $ports] != 20} {
    fail "[llength $ports] of 20 ready outputs found in $::mode at $::corner"
    return
  }
  set ::sta_preset_clear_arcs_enabled 1
  set worst ""
  foreach port $ports {
    set name [get_full_name $port]
    set ends [find_timing_paths -path_delay max -from [get_ports rst_n] -fall_to $port -unconstrained]
    if {![llength $ends]} {
      fail "no path from rst_n to the fall of $name in $::mode at $::corner"
      continue
    }
    set delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay $name]
    }
    if {$delay > $::reset_ready_limit} {
      fail [format "rst_n to %s %.2f ps, over %.0f ps in %s at %s" $name $delay $::reset_ready_limit $::mode $::corner]
    }
  }
  set ::sta_preset_clear_arcs_enabled 0
  if {$worst ne ""} {
    puts [format "flat_timing: ok rst_n to the ready outputs at most %.2f ps (%s, limit %.0f ps) in %s at %s" \
      {*}$worst $::reset_ready_limit $::mode $::corner]
    report_checks -path_delay max -from [get_ports rst_n] -fall_to [get_ports [lindex $worst 1]] -unconstrained \
      -fields {fanout cap slew} -digits 1
  }
}

# SLACK
# Setup is judged at the slow corner, hold at both.
if {[catch {
  if {$corner eq "slow"} {
    report_side max
  }
  report_side min
  if {$mode eq "func" && $corner eq "slow"} {
    report_reset_ready
  }
  if {$mode eq "shift"} {
    set gates [get_pins -quiet scan_out_gate_*/B]
    if {![llength $gates]} {
      fail "no scan_out gate found in $mode at $corner"
    }
    set sinks [scan_enable_sinks]
    puts "flat_timing: [dict get $sinks flop_enable] scan flops, [dict get $sinks gate_enable] clock gates and [llength $gates] scan_out gates take scan_en"
    report_scan_enable $sinks $gates
  }
} message]} {
  fail "timing report stopped: $message"
}
finish
