source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHANGE_FROM).odb $::env(CHANGE_FROM).sdc

# Exceptions of the new logic that the start database's constraints lack
if {[info exists ::env(CHANGE_SDC)] && $::env(CHANGE_SDC) ne ""} {
  read_sdc $::env(CHANGE_SDC)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set stage $::env(CHANGE_TO)

# START STATE
# Every placed cell of the start database is recorded, so that the stage can
# show that none of them moved.
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# PATCH
# The patch script creates the new cells at their places, moves the changed
# register and clock gate pins onto them and removes the gates left without a
# load. It lists the new cells in eco_new_insts and the nets whose pins
# changed in eco_touched_nets.
source $::env(CHANGE_PATCH)
puts "eco_change: [llength $eco_new_insts] cells added by the patch"

# LEGALIZATION
# Only cells that the start database lacks may move: every other placed cell
# is locked for detailed placement and released after it.
proc legalize {block start_places} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $block $start_places

# REPAIR OF THE NEW LOGIC
# The patch's cells come unsized from synthesis. Start cells are held, so
# that repair only sizes the new cells and buffers nets.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(CHANGE_SETUP_MARGIN)
foreach inst $held {
  $inst setDoNotTouch 0
}

# Repair may shift a held buffer to make room for its own. Such a cell goes
# back to its start place, and the new cells are legalized around it.
set restored 0
dict for {name location} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr restored
  }
}
puts "eco_change: $restored start cells put back after repair"
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend eco_touched_nets [$net getName]
      }
    }
  }
}
puts "eco_change: [llength $added] cells added after repair"
legalize $block $start_places

set moved 0
dict for {name location} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    puts "eco_change: $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco_change: $moved start cells moved"
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again. A net left
# without pins by a removed gate is deleted.
set touched [dict create]
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  dict set touched $name $net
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
puts "eco_change: [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wires go too, and the router runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error "eco_change: detailed routing failed: $message"
  }
  set stuck {}
  foreach token [regexp -all -inline {[^\s,;:()']+} $message] {
    set iterm [$block findITerm $token]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [$iterm getNet]
    }
  }
  if {![llength $stuck]} {
    error "eco_change: DRT-1231 names no pin of this block: $message"
  }
  puts "eco_change: DRT-1231, routing [llength $stuck] more nets again"
  global_route -start_incremental
  destroy_wires $stuck
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {[file size $::env(REPORTS_DIR)/${stage}_drc.rpt] > 0} {
  error "eco_change: detailed routing left violations, see $::env(REPORTS_DIR)/${stage}_drc.rpt"
}
if {![design_is_routed]} {
  error "eco_change: the design has unrouted nets"
}

# SETUP RECOVERY BY THRESHOLD VOLTAGE
# Routing costs the patch some of the slack that repair left it. Cells on a
# path below the margin take their SLVT twin, which has the same footprint
# and pins, so no wire changes. Registers, clock gates and clock buffers keep
# theirs, so that the clock tree stays as it is.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$stage.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$stage.spef
}
set db [ord::get_db]
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  set ends [find_timing_paths -path_delay max -slack_max $::env(CHANGE_ROUTED_MARGIN) \
    -group_path_count 2000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$inst isDoNotTouch]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} [$master getName] -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swapped [$inst getName] 1
      incr count
    }
  }
  puts "eco_change: round $round, [llength $ends] endpoints below $::env(CHANGE_ROUTED_MARGIN) ps, $count cells to SLVT"
  if {$count == 0} break
}
puts "eco_change: [dict size $swapped] cells to SLVT, worst setup [format %.1f [worst_slack -max]] ps"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
write_db $results/$stage.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$stage.def
write_verilog $results/$stage.v -remove_cells [find_physical_only_masters]

# Threshold swaps keep every shape, so the extraction above stands.
write_spef $results/$stage.spef
