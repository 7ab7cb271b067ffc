source $::env(SCRIPTS_DIR)/load.tcl
# Stages default to release 1.1's hold ECO, from 6_final to 7_eco
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
load_design $from.odb $from.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] eco_pins.tcl]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$from.spef
}

# TARGETS
# Each query file lists endpoints below the margin in one mode at one corner.
# An endpoint keeps its worst slack over every mode and corner.
set hold_targets [dict create]
set queried 0
foreach file $::env(ECO_TARGET_FILES) {
  if {![file readable $file]} {
    error "eco: missing target list $file"
  }
  set stream [open $file]
  set header [gets $stream]
  if {$header ne "mode\tcorner\tcheck\tendpoint\tslack_ps"} {
    error "eco: $file does not start with the target header"
  }
  set worst_lines 0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      error "eco: unparsed line in $file: $line"
    }
    lassign $fields mode corner check endpoint slack
    if {$endpoint eq "*"} {
      incr worst_lines
      continue
    }
    if {$check eq "setup"} {
      puts "eco: setup endpoint $endpoint at $slack ps in $mode at $corner is left to the flow"
      continue
    }
    if {$check ne "hold"} {
      error "eco: unknown check $check in $file"
    }
    if {![dict exists $hold_targets $endpoint] || $slack < [dict get $hold_targets $endpoint]} {
      dict set hold_targets $endpoint $slack
    }
  }
  close $stream
  if {$worst_lines == 0} {
    error "eco: $file has no worst-slack line, so its query did not finish"
  }
  incr queried
}
if {$queried == 0} {
  error "eco: no target lists were given"
}
puts "eco: [dict size $hold_targets] hold endpoints from $queried queries"

# TARGET SLACK
# The second query gives each target its setup slack in every mode and
# corner, at the endpoint and on the other paths through its net. A chain
# is judged by the worst of them.
proc keep_worst {table_name key slack} {
  upvar $table_name table
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}

set targets [dict filter $hold_targets script {endpoint slack} { expr {$slack < [hold_margin $endpoint]} }]
set endpoint_setup [dict create]
set net_setup [dict create]
foreach file $::env(ECO_SETUP_FILES) {
  if {![file readable $file]} {
    error "eco: missing target slack list $file"
  }
  set stream [open $file]
  if {[gets $stream] ne "mode\tcorner\tcheck\tendpoint\tslack_ps"} {
    error "eco: $file does not start with the target header"
  }
  set seen [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    lassign $fields mode corner check endpoint slack
    if {[llength $fields] != 5 || $check ni {endpoint_hold endpoint_setup net_setup}
        || ($slack ne "-" && ![string is double -strict $slack])} {
      error "eco: unparsed line in $file: $line"
    }
    dict set seen $endpoint 1
    if {$slack eq "-"} continue
    if {$check eq "endpoint_setup"} {
      keep_worst endpoint_setup $endpoint $slack
    } elseif {$check eq "net_setup"} {
      keep_worst net_setup $endpoint $slack
    }
  }
  close $stream
  foreach endpoint [dict keys $targets] {
    if {![dict exists $seen $endpoint]} {
      error "eco: $file gives no slack for target $endpoint"
    }
  }
}
foreach endpoint [dict keys $targets] {
  if {![dict exists $endpoint_setup $endpoint]} {
    error "eco: target $endpoint has no setup path in any mode or corner"
  }
}

# CHANGES
# Each endpoint short of its margin gets a chain of delay buffers right
# ahead of it, one for every ECO_BUFFER_DELAY ps it lacks at the fast corner.
# A chain is cut short where it would take the endpoint's setup slack below
# the setup margin, and left out where another path through the same net is
# already below it.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# START CELLS
# With incremental routing open, a buffer inserted at a full row is made
# legal at once by shifting its neighbour one site (release 1.2's tile:
# input102 moved for the buffer ahead of u_input.in_bytes[52]). Where the
# stage runs on a frozen start (ECO_LOCK_START = 1), every placed cell is
# locked for the insertions, so that new buffers go into free sites instead.
# Release 1.1's hold ECO keeps its own behaviour, so that 7_eco stays as
# it was built.
set start_locked {}
if {[info exists ::env(ECO_LOCK_START)] && $::env(ECO_LOCK_START) eq "1"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend start_locked $inst
    }
  }
  puts "eco: [llength $start_locked] start cells locked for the insertions"
}

set buffer_cell $::env(ECO_BUFFER_CELL)
set buffer_delay $::env(ECO_BUFFER_DELAY)
set buffer_setup_cost $::env(ECO_BUFFER_SETUP_COST)
set setup_margin $::env(ECO_SETUP_MARGIN)
set new_insts {}
set report [open $::env(ECO_CHANGE_FILE) w]
puts $report "endpoint\tnet\tslack_ps\tmargin_ps\tneeded\tbuffers\tsetup_ps\tnet_setup_ps"
foreach endpoint [lsort -dictionary [dict keys $targets]] {
  set slack [dict get $targets $endpoint]
  set margin [hold_margin $endpoint]
  set needed [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
  set setup [dict get $endpoint_setup $endpoint]
  set count [expr {max(0, min($needed, int(floor(($setup - $setup_margin) / $buffer_setup_cost))))}]
  set other "-"
  if {[dict exists $net_setup $endpoint]} {
    set other [dict get $net_setup $endpoint]
    if {$other < $setup_margin} {
      set count 0
    }
  }
  if {$count < $needed} {
    puts "eco: $endpoint needs $needed buffers and gets $count, setup $setup ps, other paths on its net $other ps"
  }
  set pin [load_pin $endpoint]
  set net [get_nets -of_objects $pin]
  puts $report "$endpoint\t[get_full_name $net]\t$slack\t$margin\t$needed\t$count\t$setup\t$other"
  # Port buffers and their nets are dont_touch. The hold is lifted for the
  # insertion only, and the port buffer stays where it is.
  set cell [get_cells -of_objects $pin]
  set held_cell [[sta::sta_to_db_inst $cell] isDoNotTouch]
  set held_net [[sta::sta_to_db_net $net] isDoNotTouch]
  if {$held_cell} {
    unset_dont_touch $cell
  }
  if {$held_net} {
    unset_dont_touch $net
  }
  # The tool appends a number to each name given.
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net]
    set name [get_full_name $buffer]
    if {[$block findInst $name] eq "NULL"} {
      error "eco: no buffer was inserted ahead of $endpoint"
    }
    lappend new_insts $name
  }
  if {$held_cell} {
    set_dont_touch $cell
  }
  if {$held_net} {
    set_dont_touch $net
  }
}
close $report

# PORT BUFFERS
# Timing repair can split an input port's net and leave one load on the port
# beside its new buffer (trst_n at the top). Such a load gets a buffer of its
# own, so that every input port drives buffers alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  set loose {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      lappend loose "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loose] == 0} continue
  set held_net [$net isDoNotTouch]
  if {$held_net} {
    $net setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loose] -buffer_name eco_port -net_name eco_port_net]
  set name [get_full_name $buffer]
  if {[$block findInst $name] eq "NULL"} {
    error "eco: no buffer was inserted on port [$bterm getName]"
  }
  if {$held_net} {
    $net setDoNotTouch 1
  }
  lappend new_insts $name
  puts "eco: port [$bterm getName] gets $name ahead of [llength $loose] loads"
}

# Resized cells count as changed too.
set changed $new_insts
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "eco: [llength $new_insts] buffers inserted, [expr {[llength $changed] - [llength $new_insts]}] cells resized"

foreach inst $start_locked {
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked
# for detailed placement and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The old wires of every net on a changed cell reach pins that have moved or
# gone, so they are destroyed and the nets routed again.
set touched [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/${to}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wires go too, and the router runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error "eco: detailed routing failed: $message"
  }
  set stuck {}
  foreach token [regexp -all -inline {[^\s,;:()']+} $message] {
    set iterm [$block findITerm $token]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [$iterm getNet]
    }
  }
  if {![llength $stuck]} {
    error "eco: DRT-1231 names no pin of this block: $message"
  }
  puts "eco: DRT-1231, routing [llength $stuck] more nets again"
  global_route -start_incremental
  destroy_wires $stuck
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {[file size $::env(REPORTS_DIR)/${to}_drc.rpt] > 0} {
  error "eco: detailed routing left violations, see $::env(REPORTS_DIR)/${to}_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
write_db $results/$to.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$to.def
write_verilog $results/$to.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$to.spef
