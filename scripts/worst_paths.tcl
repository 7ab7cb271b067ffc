set failures 0
set mode $::env(MODE)

proc fail {text} {
  incr ::failures
  puts "worst_paths: FAIL $text"
}

proc note {text} {
  puts "worst_paths: note $text"
}

proc finish {} {
  if {$::failures} {
    puts "worst_paths: $::failures failures in $::mode at $::corner"
    exit 1
  }
  puts "worst_paths: passed $::mode at $::corner"
  exit 0
}

if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  fail "cannot load the design: $message"
  finish
}

# The port budgets count from the clock pin that the constraints' helper picks
# at the mean arrival, which moves with the parasitics.
if {![catch {at_mean_arrival clk} reference]} {
  note "port budgets on clk count from [get_full_name [lindex $reference end]]"
}

# WORST PATH OF EACH GROUP
# The report gives the worst path of each path group. Each is read back for
# its start, end pin and slack, and the least slack is kept, so a report
# without them fails.
proc report_worst {side group from to} {
  set label [dict get {max setup min hold} $side]
  with_output_to_variable text [list report_checks -path_delay $side -from $from -to $to -group_path_count 1 \
    -fields {fanout cap slew} -digits 1]
  puts $text
  set worst ""
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set arrival [string range $block 0 [string first "data arrival time" $block]]
    set ends [regexp -all -inline -line {^.*[\^v] (\S+) \(\S+\)$} $arrival]
    if {![regexp {^(\S+)} $block -> start] || ![llength $ends]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      fail "unparsed $label path $group in $::mode at $::corner"
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start [lindex $ends end]]
    }
  }
  if {$worst eq ""} {
    fail "no $label path $group in $::mode at $::corner"
    return
  }
  puts [format "worst_paths: %-8s %-5s %-6s %-19s %8.1f  %s -> %s" $::mode $::corner $label $group {*}$worst]
}

# ENDPOINT SETS
# Lockup latches borrow, which leaves a zero slack on every path into them.
# Only edge-triggered flops and the clocked pins of the tiles and SRAMs count
# as registers here, so no path that ends or starts at a latch is reported.
proc endpoint_sets {} {
  set ::flop_clocks [all_registers -edge_triggered -clock_pins]
  set ::flop_data [all_registers -edge_triggered -data_pins]
  set macros [concat [get_cells -quiet -filter "ref_name == mcast_tile" *] [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
  set ::macro_clocks [get_pins -quiet [lmap macro $macros { string cat [get_full_name $macro] /clk }]]
  set ::macro_inputs {}
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} { lappend ::macro_inputs $pin }
  }
  set latches [all_registers -level_sensitive -cells]
  puts "worst_paths: [llength $::flop_clocks] flops, [llength $macros] macros ([llength $::macro_clocks] clock pins), [llength $latches] latches left out"
  if {![llength $::flop_clocks] || [llength $::macro_clocks] != 14} {
    fail "expected flops and 14 clocked macros"
  }
}

# SLACK
# Setup is reported at the slow corner, hold at both.
if {[catch {
  endpoint_sets
  set registers_from [concat $flop_clocks $macro_clocks]
  set registers_to [concat $flop_data $macro_inputs]
  foreach side [expr {$corner eq "slow" ? {max min} : {min}}] {
    report_worst $side flop_to_flop $flop_clocks $flop_data
    report_worst $side macro_to_flop $macro_clocks $flop_data
    report_worst $side flop_to_macro $flop_clocks $macro_inputs
    report_worst $side input_to_register [all_inputs -no_clocks] $registers_to
    report_worst $side register_to_output $registers_from [all_outputs]
  }
} message]} {
  fail "timing report stopped: $message"
}
finish
