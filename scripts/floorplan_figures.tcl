set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {text} {
  incr ::failures
  puts "floorplan_figures: FAIL $text"
}

proc finish {} {
  if {$::failures} {
    puts "floorplan_figures: $::failures failures"
    exit 1
  }
  puts "floorplan_figures: passed"
  exit 0
}

# LEVEL TARGETS
# The tile counts its placed scan netlist with the 4.8% that the tree and hold
# buffers added in run release-3. The top counts its own logic only.
set targets [dict create \
  mcast_tile [dict create utilization 58.0 growth 1.048 tiles 0 channel {}] \
  mcast_top [dict create utilization 52.0 growth 1.00 tiles 8 channel 10.0]]
if {![dict exists $targets $level]} {
  fail "no targets for level $level"
  finish
}
set target [dict get $targets $level]

set missing 0
foreach file [concat [list $def_file] [split [string trim $::env(MACRO_LEFS)]]] {
  if {![file readable $file]} {
    fail "missing input $file"
    incr missing
  }
}
if {$missing} {
  finish
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$def_file holds no design $level"
  finish
}
set dbu [$block getDbUnitsPerMicron]

proc overlap {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {double($width) * $height}
}

# CELLS
set cell_area 0.0
set cells 0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {!$cells} {
  fail "no standard cells in $def_file"
  finish
}
if {$unplaced} {
  fail "$unplaced standard cells are not placed"
}

# PLACEABLE AREA
# Rows less what macros and hard placement blockages cover. The blockages
# are taken to lie on no macro and not to overlap each other.
set covers [lmap inst $macros { $inst getBBox }]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend covers [$blockage getBBox]
  }
}
set row_area 0.0
set covered 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  foreach cover $covers {
    set covered [expr {$covered + [overlap $box $cover]}]
  }
}
set placeable [expr {$row_area - $covered}]
if {$placeable <= 0} {
  fail "no placeable area in $def_file"
  finish
}

set square [expr {double($dbu) * $dbu}]
set growth [dict get $target growth]
set utilization [expr {100.0 * $cell_area * $growth / $placeable}]
set figure [format "%d cells of %.0f um2%s over %.0f um2 placeable, %.1f%%" \
  $cells [expr {$cell_area / $square}] [expr {$growth != 1.0 ? [format " plus %.1f%%" [expr {100 * ($growth - 1)}]] : ""}] \
  [expr {$placeable / $square}] $utilization]
if {$utilization > [dict get $target utilization]} {
  fail "utilization $figure, over [dict get $target utilization]%"
} else {
  puts "floorplan_figures: ok utilization $figure, at most [dict get $target utilization]%"
}

# LOCAL DENSITY
# The placer spreads the logic at the target density, so the figure that
# shows it is the density of the bins that hold the logic, weighted by the
# cell area in each. Bins less than half free (at macro and core edges) are
# left out. It is reported, not judged.
set bin [expr {round(10.8 * $dbu)}]
set core [$block getCoreArea]
set bin_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  dict set bin_cells "$column $line" [expr {
    ([dict exists $bin_cells "$column $line"] ? [dict get $bin_cells "$column $line"] : 0.0)
    + double([$master getWidth]) * [$master getHeight]}]
}
set weighted 0.0
set binned_area 0.0
set bin_box [odb::Rect]
dict for {key area} $bin_cells {
  lassign $key column line
  set x [expr {[$core xMin] + $column * $bin}]
  set y [expr {[$core yMin] + $line * $bin}]
  $bin_box init $x $y [expr {$x + $bin}] [expr {$y + $bin}]
  set free [overlap $bin_box $core]
  foreach cover $covers {
    set free [expr {$free - [overlap $bin_box $cover]}]
  }
  if {$free < 0.5 * $bin * $bin} continue
  set weighted [expr {$weighted + $area * $area / $free}]
  set binned_area [expr {$binned_area + $area}]
}
if {$binned_area > 0} {
  puts [format "floorplan_figures: local density %.1f%% in 10.8 um bins, weighted by the %.0f%% of cell area in bins at least half free" \
    [expr {100.0 * $weighted / $binned_area}] [expr {100.0 * $binned_area / $cell_area}]]
}

# TILE ROW
# One row of tiles, taken from west to east, with channels of at most the
# limit. A tile moved off the row or onto its neighbour fails too.
if {[dict get $target tiles]} {
  set tiles [lsort -integer -index 1 [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "mcast_tile" ? [list $inst [[$inst getBBox] xMin]] : [continue]}
  }]]
  if {[llength $tiles] != [dict get $target tiles]} {
    fail "[llength $tiles] tiles, planned [dict get $target tiles]"
  }
  set channel_limit [dict get $target channel]
  set widest 0.0
  set previous ""
  puts [format "%-10s %10s %10s %10s" tile x y channel]
  foreach entry $tiles {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set channel ""
    if {$previous ne ""} {
      set channel [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
      if {[$box yMin] != [$previous yMin] || [$box yMax] != [$previous yMax]} {
        fail "[$inst getName] is not in the row of the tile before it"
      }
      if {$channel < 0} {
        fail "[$inst getName] overlaps the tile before it by [format %.2f [expr {-$channel}]] um"
      }
      if {$channel > $channel_limit} {
        fail "channel of [format %.2f $channel] um before [$inst getName], over $channel_limit um"
      }
      set widest [expr {max($widest, $channel)}]
    }
    puts [format "%-10s %10.3f %10.3f %10s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {$channel eq "" ? "" : [format %.3f $channel]}]]
    set previous $box
  }
  puts "floorplan_figures: widest channel between tiles [format %.3f $widest] um, at most $channel_limit um"
}
finish
