# The caller defines fail, note and finish. With BLOCK set, every instance of
# the block is linked from the block's own netlist and gets its parasitics.
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set corner_files [dict create slow SS typical TT fast FF]
if {![dict exists $corner_files $corner]} {
  fail "corner $corner is not one of [dict keys $corner_files]"
  finish
}

# INPUTS
set netlists [list $::env(NETLIST)]
set parasitics [list $::env(SPEF)]
set macro_libs [split [string trim $::env(MACRO_LIBS)]]
if {$block ne ""} {
  set netlists [linsert $netlists 0 $::env(BLOCK_NETLIST)]
  lappend parasitics $::env(BLOCK_SPEF)
}
set missing 0
foreach file [concat $netlists $parasitics $macro_libs [list $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    fail "missing input $file"
    incr missing
  }
}
if {$missing} {
  finish
}

# LIBRARIES
# The platform's second FF SIMPLE library (250407) is left out, as in its own lists.
set suffix [dict get $corner_files $corner]
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${suffix}_nldm_2\[12\]*.lib*]
if {[llength $libs] != 15} {
  fail "found [llength $libs] $suffix libraries of the three Vts, expected 15"
  finish
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $design]} {
  fail "$design does not link"
  finish
}

# Physical-only cells have no timing view and are not written to the final
# netlists. A placed netlist still holds them, and they are only counted.
set unlinked 0
set physical 0
set blocks {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical]} {
    if {$master eq $block} { lappend blocks [get_full_name $inst] }
    continue
  }
  if {[get_property $inst liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  incr unlinked
  if {$unlinked <= 10} {
    fail "instance [get_full_name $inst] of $master is not linked"
  }
}
if {$unlinked > 10} {
  fail "[expr {$unlinked - 10}] more instances are not linked"
}
if {$physical} {
  note "$physical physical-only cells in the netlist, not timed"
}
if {$block ne ""} {
  set blocks [lsort -dictionary $blocks]
  if {[llength $blocks] != $::env(BLOCK_COUNT)} {
    fail "[llength $blocks] instances of $block linked from its netlist, expected $::env(BLOCK_COUNT)"
  }
}
if {$failures} {
  finish
}
puts "load: [llength [get_cells -hierarchical *]] instances[expr {$block ne "" ? ", [llength $blocks] of $block" : ""}], corner $corner"

# PARASITICS
read_spef $::env(SPEF)
foreach inst $blocks {
  read_spef -path $inst $::env(BLOCK_SPEF)
}

# A driver without parasitics fails where its net reaches any other pin or
# port. One with nothing else on its net (a half adder's unused carry, an
# unused input port) has no wire to extract and is only counted. The report
# lists unannotated loads indented below their driver.
proc loads_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set pin [get_ports $name]
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed annotation line: $name"
    return 0
  }
  if {$net eq ""} {
    return 0
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  expr {max($others, 0)}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set driver ""
set unannotated 0
set unloaded 0
foreach line [concat [split $annotation "\n"] [list "Found end"]] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^ \S} $line] || [regexp {^Found } $line]} {
    if {$driver ne "" && $driver_loads + [loads_of [string trim $driver]] == 0} {
      incr unloaded
    } elseif {$driver ne ""} {
      incr unannotated
      if {$unannotated <= 10} {
        fail "net of [string trim $driver] has loads and no parasitics"
      }
    }
    set driver ""
  }
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {$line eq "Found end"} {
    break
  } elseif {[regexp {^ \S} $line] && $section ne ""} {
    set driver $line
    set driver_loads [expr {$section eq "partial"}]
  } elseif {[regexp {^  +\S} $line] && $driver ne ""} {
    incr driver_loads
  } else {
    fail "unparsed annotation line: $line"
  }
}
if {$section ne "partial"} {
  fail "the annotation report is incomplete"
}
if {$unannotated > 10} {
  fail "[expr {$unannotated - 10}] more nets have loads and no parasitics"
}
puts "load: $unannotated loaded nets without parasitics, $unloaded drivers without a load"
if {$failures} {
  finish
}

# CONSTRAINTS
# The port budgets follow the built tree only when the helper that the
# constraints source sees this flag.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
