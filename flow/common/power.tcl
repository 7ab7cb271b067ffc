source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(POWER_FROM)
set to $::env(POWER_TO)
load_design $from.odb $from.sdc
set_propagated_clock [all_clocks]

# FUNCTIONAL MODE
# The flow's constraints leave scan_en free, which times shift paths at the
# functional period. The stage works in the functional mode, as the mode
# files set it, and the queries after it time every mode.
set_case_analysis 0 [get_ports scan_en]
set test_mode [get_pins -quiet {u_test.u_test_ctrl.test_mode*/QN}]
if {[llength $test_mode]} {
  set_case_analysis 1 $test_mode
}
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$from.spef
}

# START STATE
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set slvt_before [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]

# CONSTANT TREES
# Buffers and inverters on nets that the mode holds constant (the scan enable
# tree, test mode) show no slack or slew here, but sign-off limits their slew
# in every mode. They keep their size and are not taken out, and may only
# change threshold, which keeps the slew within a few percent.
set held [dict create]
set front [get_pins -quiet -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
if {[llength $test_mode]} {
  lappend front {*}[get_pins -quiet -of_objects [get_nets -of_objects $test_mode] -filter "direction == input"]
}
while {[llength $front]} {
  set next {}
  foreach pin $front {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {[dict exists $held $name]} continue
    dict set held $name 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
    }
  }
  set front $next
}
puts "power: [dict size $held] cells on constant trees kept"

# CELL FAMILIES
# Cells of one function and threshold, by size. The flow's dont-use list
# keeps the fractional sizes out, so they stay out here too.
set cell_pattern {^([A-Z][A-Za-z0-9]*?)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$}
set lib_area [dict create]
set family [dict create]
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {![regexp $cell_pattern $name -> base size vt] || [dict exists $lib_area $name]} continue
  dict set lib_area $name [get_property $lib_cell area]
  dict lappend family $base,$vt $name
}
set vt_rank {SL 0 L 1 R 2}

# Smaller or equal sizes at the same or a higher threshold, smallest first and
# RVT ahead of the others at each size. A higher threshold gives lower input
# capacitance and internal power in the kit's Liberty, and fewer SLVT cells.
# With POWER_RESIZE at 0 only the threshold changes, so that no pin moves.
proc cell_options {cell {same_size 0}} {
  global cell_pattern lib_area family vt_rank
  if {![regexp $cell_pattern $cell -> base size vt]} {
    return {}
  }
  set area [dict get $lib_area $cell]
  set options {}
  foreach {other rank} $vt_rank {
    if {$rank < [dict get $vt_rank $vt] || ![dict exists $family $base,$other]} continue
    foreach name [dict get $family $base,$other] {
      set other_area [dict get $lib_area $name]
      regexp $cell_pattern $name -> - other_size
      if {$name ne $cell && $other_area <= $area + 1e-6 && (($::env(POWER_RESIZE) eq "1" && !$same_size) || $other_size eq $size)} {
        lappend options [list $name $other_area [expr {-$rank}]]
      }
    }
  }
  return [lmap option [lsort -real -index 1 [lsort -integer -index 2 $options]] { lindex $option 0 }]
}

proc worst_of {pins property} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc input_drivers {inst} {
  set drivers {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $drivers
}

# Outputs of the cells that the instance drives. A slower slew into any
# input of such a cell reaches every path through it, since the output
# takes the worst slew of its arcs.
proc load_outputs {inst} {
  set outputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend outputs {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
  return $outputs
}

# CANDIDATES
# The clock trees, registers, clock gates, latches, ties and every dont_touch
# cell (port buffers among them) stay as they are.
set setup_guard $::env(POWER_SETUP_GUARD)
set hold_guard $::env(POWER_HOLD_GUARD)
set slew_limit $::env(POWER_SLEW_LIMIT)
set candidates {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set cell [get_property $inst ref_name]
  if {[$db_inst isDoNotTouch] || ![dict exists $lib_area $cell]} continue
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} $cell] || [regexp {^(clkbuf|clkload|cts)} [get_name $inst]]} continue
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] == 0 || [llength [cell_options $cell]] == 0} continue
  set clock 0
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  foreach pin $outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load is_register_clock] || [get_property $load is_clock]} {
        set clock 1
      }
    }
  }
  if {$clock} continue
  set slack [worst_of $outputs slack_max]
  if {$slack >= $setup_guard} {
    lappend candidates [list $inst $cell [dict get $lib_area $cell]]
  }
}
# Endpoints under the guards at the start keep what they had. The others
# must keep the guards.
proc endpoint_slacks {side limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set start_setup [endpoint_slacks max $setup_guard]
set start_hold [endpoint_slacks min $hold_guard]
puts "power: [llength $candidates] cells with setup slack over $setup_guard ps"

# SIZING
# Largest cells first. Each option is timed in place on the start database's
# parasitics, and the first one that keeps the guards stands: setup and hold
# through the cell, setup through the drivers of its inputs, whose load
# changes (a higher threshold does not lower every pin's capacitance), and
# through the cells it drives, whose output slew follows the worst input,
# and the slew at its outputs.
set changed {}
set report [open $::env(POWER_CHANGE_FILE) w]
puts $report "instance\tfrom\tto\tsetup_before_ps\tsetup_after_ps"
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst cell
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set hold_pins [concat $outputs [input_drivers $inst]]
  set neighbours [concat [input_drivers $inst] [load_outputs $inst]]
  set setup_before [worst_of $outputs slack_max]
  set neighbour_floor [expr {min([worst_of $neighbours slack_max], $setup_guard)}]
  set hold_floor [expr {min([worst_of $hold_pins slack_min], $hold_guard)}]
  set chosen ""
  foreach option [cell_options $cell [dict exists $held [get_full_name $inst]]] {
    replace_cell $inst [lindex [get_lib_cells */$option] 0]
    set slew 0
    foreach pin $outputs {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set setup [worst_of $outputs slack_max]
    if {$setup >= $setup_guard && [worst_of $neighbours slack_max] >= $neighbour_floor
        && [worst_of $hold_pins slack_min] >= $hold_floor && $slew <= $slew_limit} {
      set chosen $option
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    continue
  }
  lappend changed [[sta::sta_to_db_inst $inst] getName]
  puts $report [join [list [get_full_name $inst] $cell $chosen [format %.2f $setup_before] [format %.2f $setup]] \t]
}
close $report
set slvt_after [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
puts "power: [llength $changed] cells resized, SLVT cells $slvt_before before and $slvt_after after"
if {$slvt_after > $slvt_before} {
  error "power: the SLVT count rose from $slvt_before to $slvt_after"
}
puts "power: worst setup [format %.2f [worst_slack -max]] ps, worst hold [format %.2f [worst_slack -min]] ps"

remove_fillers
global_route -start_incremental

# BUFFERS
# A repair buffer goes where its driver can take its loads. Candidates keep
# the setup guard plus the buffer's own margin at its output and at its
# driver, and enough hold at its output for the buffer's delay. The merged
# nets are then judged on global routes: a removal stands if the slack at
# the driver lost less on the global routes than the start parasitics had
# in hand, and its loads' slew stays under the limit. Others are put back.
set removed_nets {}
set removed_by_driver [dict create]
set restored {}
if {$::env(POWER_REMOVE_BUFFERS) eq "1"} {
  set buffer_setup [expr {$setup_guard + $::env(POWER_BUFFER_SETUP)}]
  set buffer_hold [expr {$hold_guard + $::env(POWER_BUFFER_HOLD)}]
  set buffers [dict create]
  foreach inst [get_cells *] {
    if {[dict exists $held [get_full_name $inst]]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set cell [get_property $inst ref_name]
    set name [$db_inst getName]
    if {![regexp {^(BUF|HB)} $cell] || [$db_inst isDoNotTouch]} continue
    if {[regexp {^(clkbuf|clkload|cts|hold|eco_hold|eco_port|input|output)} $name]} continue
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set in_net [get_nets -quiet -of_objects $input]
    set out_net [get_nets -quiet -of_objects $output]
    if {$in_net eq "" || $out_net eq ""} continue
    set in_db_net [sta::sta_to_db_net $in_net]
    set out_db_net [sta::sta_to_db_net $out_net]
    if {[$in_db_net getSigType] eq "CLOCK" || [$out_db_net getSigType] eq "CLOCK"} continue
    if {[$in_db_net isDoNotTouch] || [$out_db_net isDoNotTouch]} continue
    set driver [get_pins -quiet -of_objects $in_net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_ports -quiet -of_objects $in_net]] > 0} continue
    if {[dict exists $buffers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]]} continue
    if {[llength [get_ports -quiet -of_objects $out_net]] > 0} continue
    set loads [get_pins -of_objects $out_net -filter "direction == input"]
    set boundary 0
    foreach load $loads {
      if {[dict exists $buffers [[sta::sta_to_db_inst [get_cells -of_objects $load]] getName]]} {
        set boundary 1
      }
      set load_cell [get_property [get_cells -of_objects $load] ref_name]
      if {![regexp {_ASAP7_75t_} $load_cell] || [get_property $load is_register_clock]} {
        set boundary 1
      }
    }
    if {$boundary} continue
    if {[worst_of $output slack_max] < $buffer_setup || [worst_of $driver slack_max] < $buffer_setup} continue
    if {[worst_of $output slack_min] < $buffer_hold} continue
    dict set buffers $name [list $cell [get_full_name $driver] [lmap load $loads { get_full_name $load }] \
      [expr {[worst_of $driver slack_max] - $setup_guard}] [expr {[worst_of $driver slack_min] - $hold_guard}]]
  }
  puts "power: [dict size $buffers] buffers to try"

  estimate_parasitics -global_routing
  set global_before [dict create]
  dict for {name entry} $buffers {
    set driver [get_pins [lindex $entry 1]]
    dict set global_before $name [list [worst_of $driver slack_max] [worst_of $driver slack_min]]
  }
  remove_buffers [get_cells [dict keys $buffers]]
  global_route -end_incremental
  estimate_parasitics -global_routing

  set failed {}
  dict for {name entry} $buffers {
    lassign $entry cell driver_name loads setup_room hold_room
    lassign [dict get $global_before $name] setup_before hold_before
    set driver [get_pins $driver_name]
    set setup_loss [expr {$setup_before - [worst_of $driver slack_max]}]
    set hold_loss [expr {$hold_before - [worst_of $driver slack_min]}]
    set slew 0
    foreach load $loads {
      set slew [expr {max($slew, [get_property [get_pins $load] slew_max])}]
    }
    if {$setup_loss > $setup_room || $hold_loss > $hold_room || $slew > $slew_limit} {
      lappend failed $name
    }
  }
  puts "power: [expr {[dict size $buffers] - [llength $failed]}] buffers removed, [llength $failed] put back"
  set report [open $::env(POWER_CHANGE_FILE) a]
  dict for {name entry} $buffers {
    puts $report [join [list $name [lindex $entry 0] [expr {$name in $failed ? "restored" : "removed"}] - -] \t]
  }
  close $report

  global_route -start_incremental
  foreach name $failed {
    lassign [dict get $buffers $name] cell driver_name loads
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $loads] \
      -buffer_name power_restore -net_name power_restore_net]
    lappend restored [[sta::sta_to_db_inst $buffer] getName]
  }
  dict for {name entry} $buffers {
    set net [[sta::sta_to_db_pin [get_pins [lindex $entry 1]]] getNet]
    dict set removed_nets [$net getName] $net
    if {$name ni $failed} {
      dict lappend removed_by_driver [lindex $entry 1] $name
    }
  }
}

# LEGALIZATION AND ROUTING
# Only cells whose size changed and buffers put back may move, and every
# other cell is locked meanwhile. Nets on those cells and nets that took a
# removed buffer's loads are routed again. A threshold swap keeps the
# footprint and the pins, so its nets keep their wires.
set route_args [list -output_drc $::env(REPORTS_DIR)/${to}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc size_of {master} {
  regexp $::cell_pattern $master -> - size
  return [expr {[info exists size] ? $size : $master}]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Called with incremental global routing open.
proc place_and_route {movable net_names} {
  global block route_args to
  set movable [lsort -unique $movable]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach name $movable {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "power: no instance $name to route"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  destroy_wires [dict values $touched]
  puts "power: [llength $movable] cells placed again, [dict size $touched] nets to route again"
  global_route -end_incremental

  # A pin without an access point (DRT-1231) on a net that was not touched
  # stops the router. That net's wires go too, and the router runs once more.
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error "power: detailed routing failed: $message"
    }
    set stuck {}
    foreach token [regexp -all -inline {[^\s,;:()']+} $message] {
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
    if {![llength $stuck]} {
      error "power: DRT-1231 names no pin of this block: $message"
    }
    puts "power: DRT-1231, routing [llength $stuck] more nets again"
    global_route -start_incremental
    destroy_wires $stuck
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  if {[file size $::env(REPORTS_DIR)/${to}_drc.rpt] > 0} {
    error "power: detailed routing left violations, see $::env(REPORTS_DIR)/${to}_drc.rpt"
  }
}

set resized {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [size_of [[$inst getMaster] getName]] ne [size_of [dict get $start_masters $name]]} {
    lappend resized $name
  }
}
place_and_route [concat $resized $restored] [dict keys $removed_nets]

# TIMING ON THE ROUTED CHANGE
# The router also moves wires of nets that were not touched, and a detour
# can cost a path more than the guard left. On the extracted wires, every
# changed cell on a path under the setup floor gets its start cell back. A
# path with no changed cell on it gets its slowest-slewing cell one size up
# at the same threshold, since that is where the detour lies. The router
# then runs again, at most twice. The setup floor is the guard less what
# it keeps for rerouting, or the endpoint's start slack where that was
# lower, and the hold floor the hold guard or the start slack, each less
# 1 ps. Hold under its floor stops the stage.
define_process_corner -ext_model_index 0 X
set spef_file $::env(REPORTS_DIR)/${to}_routed.spef
proc misses {side limit start} {
  set missed {}
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set floor [expr {[dict exists $start $endpoint] ? min([dict get $start $endpoint], $limit) - 1.0 : $limit - 1.0}]
    if {[get_property $path slack] < $floor} {
      lappend missed $path
      if {[llength $missed] <= 10} {
        puts "power: $endpoint at [format %.2f [get_property $path slack]] ps under [format %.2f $floor] ps"
      }
    }
  }
  return $missed
}
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  set setup_missed [misses max [expr {$setup_guard - $::env(POWER_ROUTE_ALLOWANCE)}] $start_setup]
  set hold_missed [misses min $hold_guard $start_hold]
  puts "power: round $round, [llength $setup_missed] endpoints under their setup floor, [llength $hold_missed] under their hold floor, worst setup [format %.2f [worst_slack -max]] ps, worst hold [format %.2f [worst_slack -min]] ps"
  if {[llength $hold_missed]} {
    error "power: hold under its floor on the routed change"
  }
  if {![llength $setup_missed]} break
  if {$round == 3} {
    error "power: setup stays under its floor after two rounds"
  }
  set reverted {}
  set upsized {}
  set restored_late {}
  set put_back {}
  global_route -start_incremental
  foreach path $setup_missed {
    set on_path 0
    set slowest ""
    set slowest_slew 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [llength [get_cells -quiet -of_objects $pin]] == 0} continue
      set pin_name [get_full_name $pin]
      if {[dict exists $removed_by_driver $pin_name]} {
        incr on_path
        foreach name [dict get $removed_by_driver $pin_name] {
          lassign [dict get $buffers $name] cell - loads
          set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $loads] \
            -buffer_name power_restore -net_name power_restore_net]
          lappend put_back [[sta::sta_to_db_inst $buffer] getName]
          lappend restored_late $name
        }
        dict unset removed_by_driver $pin_name
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        puts "power: [get_full_name $pin] has no cell in the database"
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $start_masters $name] && $master ne [dict get $start_masters $name]} {
        incr on_path
        if {$name ni $reverted} {
          replace_cell $cell [lindex [get_lib_cells */[dict get $start_masters $name]] 0]
          lappend reverted $name
        }
      } elseif {[regexp $cell_pattern $master] && ![$inst isDoNotTouch] && [get_property $pin slew_max] > $slowest_slew} {
        set slowest $cell
        set slowest_slew [get_property $pin slew_max]
      }
    }
    if {$on_path == 0 && $slowest ne ""} {
      regexp $cell_pattern [get_property $slowest ref_name] -> base size vt
      set larger {}
      foreach name [dict get $family $base,$vt] {
        if {[dict get $lib_area $name] > [dict get $lib_area [get_property $slowest ref_name]]} {
          lappend larger [list $name [dict get $lib_area $name]]
        }
      }
      if {[llength $larger]} {
        set name [[sta::sta_to_db_inst $slowest] getName]
        replace_cell $slowest [lindex [get_lib_cells */[lindex [lsort -real -index 1 $larger] 0 0]] 0]
        lappend upsized $name
      }
    }
  }
  puts "power: round $round, [llength $reverted] cells back to their start cells, [llength $restored_late] buffers put back, [llength $upsized] cells one size up"
  if {![llength $reverted] && ![llength $upsized] && ![llength $put_back]} {
    error "power: nothing to change on the paths under the floor"
  }
  set report [open $::env(POWER_CHANGE_FILE) a]
  foreach name $reverted {
    puts $report [join [list $name [dict get $start_masters $name] reverted - -] \t]
  }
  foreach name $upsized {
    puts $report [join [list $name [[[$block findInst $name] getMaster] getName] upsized - -] \t]
  }
  foreach name $restored_late {
    puts $report [join [list $name [lindex [dict get $buffers $name] 0] restored - -] \t]
  }
  close $report
  set moving [concat $upsized $put_back]
  foreach name $reverted {
    if {$name in $resized} {
      lappend moving $name
    }
  }
  place_and_route $moving {}
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "power: the design has unrouted nets"
}

# RESULTS
write_db $results/$to.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$to.def
write_verilog $results/$to.v -remove_cells [find_physical_only_masters]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$to.spef
