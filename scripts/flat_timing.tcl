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

# SLACK
# Setup is judged at the slow corner, hold at both.
if {[catch {
  if {$corner eq "slow"} {
    report_side max
  }
  report_side min
} message]} {
  fail "timing report stopped: $message"
}
finish
