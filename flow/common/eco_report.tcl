# Targets and slacks of the ECO, before and after, from the query lists.
# Arguments: the change list, then the before and after query lists of each
# mode and corner in turn. Exits 1 on a negative slack after the ECO.
lassign $argv change_file
set pairs [lrange $argv 1 end]
if {![llength $pairs] || [llength $pairs] % 2} {
  puts stderr "eco_report: expected pairs of before and after lists"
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

# CHANGES
set changes [read_list $change_file "endpoint\tslack_ps\tmargin_ps\tbuffers\tsetup_slack_ps"]
set buffers 0
foreach row $changes {
  incr buffers [lindex [split $row \t] 3]
}
puts "ECO targets: [llength $changes] endpoints, $buffers buffers"
puts ""

# WORST SLACK BY MODE AND CORNER
set header "mode\tcorner\tcheck\tendpoint\tslack_ps"
set failed 0
set listed [dict create]
puts [format "%-8s %-6s %-6s %10s %10s %8s %8s" mode corner check before_ps after_ps below_b below_a]
foreach {before after} $pairs {
  set worst [dict create]
  set below [dict create]
  foreach side {before after} file [list $before $after] {
    foreach row [read_list $file $header] {
      lassign [split $row \t] mode corner check endpoint slack
      if {$check eq "listed"} {
        dict set listed $endpoint "$mode $corner" $slack
        continue
      }
      if {![string is double -strict $slack]} {
        puts stderr "eco_report: slack '$slack' in $file"
        exit 1
      }
      if {$endpoint eq "*"} {
        dict set worst $check $side $slack
      } else {
        dict incr below "$check $side"
      }
    }
  }
  dict for {check sides} $worst {
    if {![dict exists $sides before] || ![dict exists $sides after]} {
      puts stderr "eco_report: $check of $mode at $corner is missing before or after"
      exit 1
    }
    set count_before [expr {[dict exists $below "$check before"] ? [dict get $below "$check before"] : 0}]
    set count_after [expr {[dict exists $below "$check after"] ? [dict get $below "$check after"] : 0}]
    puts [format "%-8s %-6s %-6s %10.2f %10.2f %8d %8d" $mode $corner $check \
      [dict get $sides before] [dict get $sides after] $count_before $count_after]
    if {[dict get $sides after] < 0} {
      puts "eco_report: FAIL $check slack [dict get $sides after] ps in $mode at $corner after the ECO"
      set failed 1
    }
  }
}
puts ""
puts "below_b and below_a count the endpoints under the query margin before and after."
puts ""

# CHANGED ENDPOINTS
set scenes [lsort -unique [concat {*}[lmap {name scenes} $listed { dict keys $scenes }]]]
puts [format "%-60s %8s %6s %4s  %s" endpoint before margin bufs "after by mode and corner"]
foreach row $changes {
  lassign [split $row \t] endpoint slack margin count
  if {![dict exists $listed $endpoint]} {
    puts stderr "eco_report: changed endpoint $endpoint was not reported after the ECO"
    exit 1
  }
  set after [lmap scene $scenes {
    expr {[dict exists $listed $endpoint $scene] ? "$scene [dict get $listed $endpoint $scene]" : "$scene -"}
  }]
  puts [format "%-60s %8.2f %6.1f %4d  %s" $endpoint $slack $margin $count [join $after ", "]]
}
exit $failed
