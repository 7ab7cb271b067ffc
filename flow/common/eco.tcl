source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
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

# Hardened blocks are timed from their Liberty here, which reads hold at
# their inputs better than flat timing does, so their pins get a margin of their own.
proc hold_margin {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {$master in $::env(ECO_BLOCKS)} {
      return $::env(ECO_BLOCK_HOLD_MARGIN)
    }
  }
  return $::env(ECO_HOLD_MARGIN)
}

proc setup_slack {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}

# The pin that takes the delay. For an output port it is the input of the
# port's buffer.
proc load_pin {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    return $pin
  }
  set net [get_nets -of_objects [get_ports $endpoint]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: port $endpoint has [llength $driver] drivers"
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "eco: the driver of port $endpoint has [llength $inputs] inputs"
  }
  return $inputs
}

# CHANGES
# Each endpoint short of its margin gets a chain of delay buffers right
# ahead of it, one for every ECO_BUFFER_DELAY ps it lacks at the fast corner.
# A chain is cut short where it would eat the endpoint's setup slack.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

set buffer_cell $::env(ECO_BUFFER_CELL)
set buffer_delay $::env(ECO_BUFFER_DELAY)
set buffer_setup_cost $::env(ECO_BUFFER_SETUP_COST)
set new_insts {}
set report [open $::env(ECO_CHANGE_FILE) w]
puts $report "endpoint\tslack_ps\tmargin_ps\tbuffers\tsetup_slack_ps"
foreach endpoint [lsort -dictionary [dict keys $hold_targets]] {
  set slack [dict get $hold_targets $endpoint]
  set margin [hold_margin $endpoint]
  if {$slack >= $margin} continue
  set count [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
  set setup [setup_slack $endpoint]
  set room [expr {int(floor(($setup - $::env(ECO_SETUP_MARGIN)) / $buffer_setup_cost))}]
  if {$room < $count} {
    puts "eco: $endpoint needs $count buffers, setup slack $setup ps leaves room for $room"
    set count [expr {max($room, 0)}]
  }
  puts $report "$endpoint\t$slack\t$margin\t$count\t[format %.2f $setup]"
  # The tool appends a number to each name given.
  set pin [load_pin $endpoint]
  # Port buffers and their nets are dont_touch. The hold is lifted for the
  # insertion only, and the port buffer stays where it is.
  set cell [get_cells -of_objects $pin]
  set net [get_nets -of_objects $pin]
  set held_cell [[sta::sta_to_db_inst $cell] isDoNotTouch]
  set held_net [[sta::sta_to_db_net $net] isDoNotTouch]
  if {$held_cell} {
    unset_dont_touch $cell
  }
  if {$held_net} {
    unset_dont_touch $net
  }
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

# Resized cells count as changed too.
set changed $new_insts
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "eco: [llength $new_insts] buffers inserted, [expr {[llength $changed] - [llength $new_insts]}] cells resized"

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

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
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
if {[file size $::env(REPORTS_DIR)/7_eco_drc.rpt] > 0} {
  error "eco: detailed routing left violations, see $::env(REPORTS_DIR)/7_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
write_db $results/7_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog $results/7_eco.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
