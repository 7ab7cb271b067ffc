set failures 0
set mode func

proc fail {text} {
  incr ::failures
  puts "clock_report: FAIL $text"
}

proc note {text} {
  puts "clock_report: note $text"
}

proc finish {} {
  if {$::failures} {
    puts "clock_report: $::failures failures at $::corner"
    exit 1
  }
  puts "clock_report: passed at $::corner"
  exit 0
}

if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  fail "cannot load the design: $message"
  finish
}

# Each register's arrival is taken midway between its early and late rising
# edge, as for the port budgets.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e29} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc figures {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $count $low $mean $high [expr {$high - $low}]
}

proc print_row {name values} {
  lassign $values count low mean high skew
  puts [format "%-28s %7d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high $skew]
}

set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "no clock clk in the constraints"
  finish
}
set period [get_property $clock period]
set allowance_pct [expr {[info exists ::env(SKEW_ALLOWANCE_PCT)] ? $::env(SKEW_ALLOWANCE_PCT) : 5.0}]
set allowance_floor [expr {[info exists ::env(SKEW_ALLOWANCE_FLOOR)] ? $::env(SKEW_ALLOWANCE_FLOOR) : 30.0}]
set allowance [expr {max($allowance_pct / 100.0 * $period, $allowance_floor)}]

# REGISTER ARRIVALS
# Flops only. Lockup latches and the clock gates' latches open on the other
# phase and are left out. The SRAMs are reported apart from the flops.
set groups [dict create]
set unclocked 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    incr unclocked
    if {$unclocked <= 10} {
      fail "no clock arrival at $name"
    }
    continue
  }
  set group $design
  foreach inst $blocks {
    if {[string first "$inst/" $name] == 0} {
      set group $inst
      break
    }
  }
  if {$group eq $design && [get_property [get_cells -of_objects $pin] is_memory]} {
    set group sram
  }
  dict lappend groups $group $time
}
if {$unclocked > 10} {
  fail "[expr {$unclocked - 10}] more registers have no clock arrival"
}
if {![dict exists $groups $design]} {
  fail "no flop of $design is clocked by clk"
  finish
}

puts "clock_report: $design at $corner, clk period [format %.1f $period] ps, times in ps"
puts [format "%-28s %7s %8s %8s %8s %8s" group flops earliest mean latest skew]
set top [figures [dict get $groups $design]]
print_row $design $top
if {[dict exists $groups sram]} {
  print_row "SRAM clock pins" [figures [dict get $groups sram]]
}
set top_mean [lindex $top 2]

# TILES
# Each tile's clock pin arrival is read at the cells that its clk net feeds
# inside the tile, since a hierarchical pin has no arrival of its own.
if {[llength $blocks]} {
  puts ""
  puts [format "%-12s %8s %8s %8s %8s %8s %9s" tile "clk pin" earliest mean latest skew "vs $design"]
}
foreach inst $blocks {
  if {![dict exists $groups $inst]} {
    fail "no flop of $inst is clocked by clk"
    continue
  }
  set entries [get_pins -quiet -of_objects [get_nets -quiet $inst/clk] -filter "direction == input"]
  set entry_times {}
  foreach pin $entries {
    if {[get_property $pin is_hierarchical]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend entry_times $time }
  }
  if {![llength $entry_times]} {
    fail "no clock arrival at the clk pin of $inst"
    continue
  }
  set entry [tcl::mathfunc::min {*}$entry_times]
  lassign [figures [dict get $groups $inst]] count low mean high skew
  set offset [expr {$mean - $top_mean}]
  puts [format "%-12s %8.1f %8.1f %8.1f %8.1f %8.1f %+9.1f" $inst $entry $low $mean $high $skew $offset]
  puts [format "%-12s %8s %8.1f %8.1f %8.1f" "  inside" "" [expr {$low - $entry}] [expr {$mean - $entry}] [expr {$high - $entry}]]
  if {abs($offset) > $allowance} {
    fail "$inst flops arrive [format %+.1f $offset] ps from the mean of the $design flops, allowed [format %.1f $allowance] ps"
  }
}
if {[llength $blocks]} {
  puts "clock_report: allowance [format %.1f $allowance] ps between the mean arrivals of tile and top flops"
}
finish
