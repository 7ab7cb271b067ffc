# Targets and slacks of the ECO, before and after, from the query lists.
# Arguments: the setup margin, the change list, then the before list, the
# target slack list and the after list of each mode and corner in turn.
# Exits 1 on a negative hold slack after the ECO, a negative setup slack
# that the ECO lowered, or a changed net that takes setup below the margin.
lassign $argv setup_margin change_file
set triples [lrange $argv 2 end]
if {![string is double -strict $setup_margin] || ![llength $triples] || [llength $triples] % 3} {
  puts stderr "eco_report: expected the setup margin, the change list and triples of lists"
  exit 1
}

proc read_list {file header} {
  if {![file readable $file]} {
    puts stderr "eco_report: missing input $file"
    exit 1
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[lindex $lines 0] ne $header} {
    puts stderr "eco_report: $file does not start with '$header'"
    exit 1
  }
  set rows [lrange $lines 1 end]
  set columns [llength [split $header \t]]
  foreach row $rows {
    if {[llength [split $row \t]] != $columns} {
      puts stderr "eco_report: unparsed line in $file: $row"
      exit 1
    }
  }
  return $rows
}

proc keep_worst {table_name key slack} {
  upvar $table_name table
  if {$slack eq "-"} {
    return
  }
  if {![string is double -strict $slack]} {
    puts stderr "eco_report: slack '$slack' for $key"
    exit 1
  }
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}

# CHANGES
set changes [read_list $change_file "endpoint\tnet\tslack_ps\tmargin_ps\tneeded\tbuffers\tsetup_ps\tnet_setup_ps"]
set buffers 0
set cut 0
foreach row $changes {
  lassign [split $row \t] endpoint net slack margin needed count
  incr buffers $count
  if {$count < $needed} {
    incr cut
  }
}
puts "ECO targets: [llength $changes] endpoints, $buffers buffers, $cut chains cut short for setup"
puts ""

# WORST SLACK BY MODE AND CORNER
set header "mode\tcorner\tcheck\tendpoint\tslack_ps"
set failed 0
set before_targets [dict create]
set after_targets [dict create]
set scenes {}
puts [format "%-8s %-6s %-6s %10s %10s %8s %8s" mode corner check before_ps after_ps below_b below_a]
foreach {before targets after} $triples {
  set worst [dict create]
  set below [dict create]
  foreach side {before targets after} file [list $before $targets $after] {
    foreach row [read_list $file $header] {
      lassign [split $row \t] mode corner check endpoint slack
      if {$check in {endpoint_hold endpoint_setup net_setup} && $side ne "before"} {
        keep_worst [expr {$side eq "after" ? "after_targets" : "before_targets"}] "$endpoint $check" $slack
        continue
      }
      if {$side eq "targets" || $check ni {setup hold} || ![string is double -strict $slack]} {
        puts stderr "eco_report: unparsed line in $file: $row"
        exit 1
      }
      if {$endpoint eq "*"} {
        dict set worst $check $side $slack
      } else {
        dict incr below "$check $side"
      }
    }
  }
  lappend scenes "$mode $corner"
  dict for {check sides} $worst {
    if {![dict exists $sides before] || ![dict exists $sides after]} {
      puts stderr "eco_report: $check of $mode at $corner is missing before or after"
      exit 1
    }
    set count_before [expr {[dict exists $below "$check before"] ? [dict get $below "$check before"] : 0}]
    set count_after [expr {[dict exists $below "$check after"] ? [dict get $below "$check after"] : 0}]
    puts [format "%-8s %-6s %-6s %10.2f %10.2f %8d %8d" $mode $corner $check \
      [dict get $sides before] [dict get $sides after] $count_before $count_after]
    # A setup path below 0 ps before the ECO is left to the flow and to
    # sign-off, whose extraction can read it differently, so only a setup
    # slack that the ECO lowered fails here. Every negative hold slack fails.
    set slack_after [dict get $sides after]
    if {$slack_after < 0 && ($check eq "hold" || $slack_after < [dict get $sides before])} {
      puts "eco_report: FAIL $check slack $slack_after ps in $mode at $corner after the ECO"
      set failed 1
    } elseif {$slack_after < 0} {
      puts "eco_report: $check slack $slack_after ps in $mode at $corner, as before the ECO"
    }
  }
  if {[dict size $worst] != 2} {
    puts stderr "eco_report: $mode at $corner lacks a setup or a hold line"
    exit 1
  }
}
puts ""
puts "below_b and below_a count the endpoints under the query margins before and after."
puts ""

# CHANGED ENDPOINTS
proc figure {table endpoint check} {
  if {![dict exists $table "$endpoint $check"]} {
    return "-"
  }
  format %.2f [dict get $table "$endpoint $check"]
}
puts "Worst slack over [llength $scenes] modes and corners before (b) and after (a) the ECO. The net"
puts "columns give the other paths through the net that the chain splits."
puts ""
puts [format "%-58s %7s %5s %4s %4s %7s %8s %8s %8s %8s" \
  endpoint hold_b margin need bufs hold_a setup_b setup_a net_b net_a]
foreach row $changes {
  lassign [split $row \t] endpoint net slack margin needed count
  if {![dict exists $after_targets "$endpoint endpoint_hold"]} {
    puts stderr "eco_report: changed endpoint $endpoint was not reported after the ECO"
    exit 1
  }
  set setup_before [figure $before_targets $endpoint endpoint_setup]
  set setup_after [figure $after_targets $endpoint endpoint_setup]
  set net_before [figure $before_targets $endpoint net_setup]
  set net_after [figure $after_targets $endpoint net_setup]
  puts [format "%-58s %7.2f %5.1f %4d %4d %7s %8s %8s %8s %8s" $endpoint $slack $margin $needed $count \
    [figure $after_targets $endpoint endpoint_hold] $setup_before $setup_after $net_before $net_after]
  if {$count == 0} continue
  foreach what {endpoint net} before [list $setup_before $net_before] after [list $setup_after $net_after] {
    if {$after ne "-" && $after < $setup_margin && ($before eq "-" || $before >= $setup_margin)} {
      puts "eco_report: FAIL $what setup at $endpoint falls from $before to $after ps, below the margin of $setup_margin ps"
      set failed 1
    }
  }
}
exit $failed
