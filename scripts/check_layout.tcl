set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set chain_file $::env(CHAIN_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# LEVEL TARGETS
# Utilization is that of placed cells and taps over the core, less macros.
set targets [dict create \
  mcast_tile [dict create \
    utilization {0.50 0.60} \
    square 1 \
    max_layer M6 \
    supply_layer M6 \
    macros 0 \
    macro_orients {} \
    chain_limit 1000 \
    chain_count TILE_CHAINS \
    pins {
      south {pkt_* credit_err* clk rst_n scan_*}
      north {link_*}
    } \
    halves {
      west {link_data[0-143] link_bytes[0-4] link_tag[0-2] link_valid[0] link_last[0] link_ready[0] link_credit[0]}
      east {link_data[144-287] link_bytes[5-9] link_tag[3-5] link_valid[1] link_last[1] link_ready[1] link_credit[1]}
    } \
    channel {}] \
  mcast_top [dict create \
    utilization {0.45 0.56} \
    square 0 \
    max_layer M7 \
    supply_layer M9 \
    macros 14 \
    macro_orients {{R90 R270 MXR90 MYR90} {R0 R180 MX MY}} \
    chain_limit 1000 \
    chain_count TOP_CHAINS \
    pins {
      north {link_*}
      south {act_* s_axi_* axi_phase clk rst_n}
      west {tck tms tdi tdo tdo_en trst_n scan_*}
    } \
    halves {} \
    channel 10.0]]
if {![dict exists $targets $level]} {
  error "check_layout: no targets for level $level"
}
set target [dict get $targets $level]

proc fail {text} {
  lappend ::failures $text
  puts "check_layout: FAIL $text"
}

proc pass {text} {
  puts "check_layout: ok   $text"
}

# FLOW SETTINGS
set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# OUTLINE AND UTILIZATION
set width [um [$die dx]]
set height [um [$die dy]]
if {[dict get $target square]} {
  if {[$die dx] != [$die dy]} {
    fail "die is [format %.3f $width] by [format %.3f $height] um, not square"
  } else {
    pass "die is square, [format %.3f $width] um a side"
  }
}

set cell_area 0.0
set macro_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $core_area}]
lassign [dict get $target utilization] lowest highest
set figure "utilization [format %.1f [expr {100 * $utilization}]]% ([format %.0f $cell_area] of [format %.0f $core_area] um2)"
if {$utilization < $lowest || $utilization > $highest} {
  fail "$figure, planned [format %.0f [expr {100 * $lowest}]]% to [format %.0f [expr {100 * $highest}]]%"
} else {
  pass $figure
}

# KEEP-OUTS
if {$outside} {
  fail "$outside cells lie outside the core"
} else {
  pass "every cell lies inside the core"
}
set halo {0 0}
if {[dict exists $settings MACRO_PLACE_HALO]} {
  set halo [lmap value [split [dict get $settings MACRO_PLACE_HALO]] { expr {int($value * $dbu)} }]
}
set crowded 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lassign $halo halo_x halo_y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAP* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
        [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded cells inside macro halos"
}

# MACROS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != [dict get $target macros]} {
  fail "[llength $macros] macros, planned [dict get $target macros]"
} else {
  pass "[llength $macros] macros"
}
set memories [lmap inst $macros { expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $memories]} {
  set orients [lsort -unique [lmap inst $memories { $inst getOrient }]]
  set allowed 0
  foreach family [dict get $target macro_orients] {
    if {[llength [lmap orient $orients { expr {$orient in $family ? $orient : [continue]} }]] == [llength $orients]} {
      set allowed 1
    }
  }
  if {$allowed} {
    pass "memory orientations $orients"
  } else {
    fail "memory orientations $orients mix or are not planned"
  }
}

# PINS
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {box} {
  lassign $box x_min y_min x_max y_max
  set die [[ord::get_db_block] getDieArea]
  if {$y_min <= [$die yMin]} { return south }
  if {$y_max >= [$die yMax]} { return north }
  if {$x_min <= [$die xMin]} { return west }
  if {$x_max >= [$die xMax]} { return east }
  return inside
}

proc expand_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+)-(\d+)\]$} $pattern -> bus first last]} {
      for {set i $first} {$i <= $last} {incr i} { lappend names "$bus\[$i\]" }
    } else {
      lappend names $pattern
    }
  }
  return $names
}

set misplaced 0
set max_layer [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name is not placed"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lindex $box 4] ne [dict get $target supply_layer]} {
      fail "supply pin $name on [lindex $box 4], planned [dict get $target supply_layer]"
    }
    continue
  }
  if {[[$tech findLayer [lindex $box 4]] getRoutingLevel] > $max_layer} {
    fail "pin $name on [lindex $box 4], above [dict get $target max_layer]"
  }
  set planned ""
  dict for {edge patterns} [dict get $target pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set planned $edge }
    }
  }
  set edge [pin_edge $box]
  if {$planned eq "" || $edge ne $planned} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name on the $edge edge, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
dict for {half patterns} [dict get $target halves] {
  foreach name [expand_names $patterns] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no pin $name"
      continue
    }
    lassign [pin_box $bterm] x_min y_min x_max
    if {($half eq "west" && $x_max > $middle) || ($half eq "east" && $x_min < $middle)} {
      incr misplaced
      if {$misplaced <= 10} {
        fail "pin $name outside the $half half"
      }
    }
  }
}
if {!$misplaced} {
  pass "[llength [$block getBTerms]] pins on their planned edges"
}

# ROUTING LAYERS
if {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target max_layer]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], planned [dict get $target max_layer]"
} else {
  pass "routing up to [dict get $target max_layer]"
}
set high_layers [lmap layer [$tech getLayers] {
  expr {[$layer getRoutingLevel] > $max_layer ? [$layer getName] : [continue]}
}]
set high_wires 0
set in_nets 0
set stream [open $def_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(ROUTED|NEW) (\w+)} $line -> word layer] && $layer in $high_layers} {
    incr high_wires
  }
}
close $stream
if {$high_wires} {
  fail "$high_wires signal wires above [dict get $target max_layer]"
} else {
  pass "no signal wire above [dict get $target max_layer]"
}

# SCAN CHAINS
set failed_before [llength $failures]
set chain_flops {}
set chain_clocks {}
set seen {}
set stream [open $chain_file]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] chain position instance kind clock
  if {$kind eq "flop"} {
    dict incr chain_flops $chain
    dict incr seen $instance
    if {[dict exists $chain_clocks $chain] && [dict get $chain_clocks $chain] ne $clock && [dict get $last_kind $chain] ne "lockup"} {
      fail "chain $chain changes clock branch at $instance without a lockup latch"
    }
  }
  dict set chain_clocks $chain $clock
  dict set last_kind $chain $kind
}
close $stream

# Package parameters in order, each expression over the ones before it
set package [open rtl/mcast_pkg.sv]
set parameters {}
foreach line [split [read $package] "\n"] {
  if {[regexp {localparam int (\w+) = ([^;]+);} $line -> name value]} {
    dict for {known number} $parameters { regsub -all "\\m$known\\M" $value $number value }
    if {[catch {expr $value} number]} continue
    dict set parameters $name $number
  }
}
close $package
set planned_chains 0
if {[dict exists $parameters [dict get $target chain_count]]} {
  set planned_chains [dict get $parameters [dict get $target chain_count]]
}
set lengths [dict values $chain_flops]
if {[dict size $chain_flops] != $planned_chains} {
  fail "[dict size $chain_flops] scan chains, planned $planned_chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > [dict get $target chain_limit]} {
  fail "longest chain holds $longest flops, over [dict get $target chain_limit]"
}
if {$shortest < 0.95 * $longest} {
  fail "chains hold $shortest to $longest flops, more than 5% apart"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
}
foreach {instance count} $seen {
  if {$count != 1} {
    fail "$instance stands $count times in the chains"
  }
}
if {[dict size $seen] != $scan_flops} {
  fail "the chains list [dict size $seen] flops, the layout has $scan_flops scan flops"
}
if {[llength $failures] == $failed_before} {
  pass "[dict size $chain_flops] chains of $shortest to $longest flops, $scan_flops scan flops"
}

# CHANNELS
if {[dict get $target channel] ne ""} {
  set tiles [lsort -integer -index 0 [lmap inst $macros {
    expr {[string match mcast_tile* [[$inst getMaster] getName]] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
  }]]
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    set gap [um [expr {[lindex $tiles $i 0] - [lindex $tiles [expr {$i - 1}] 1]}]]
    if {$gap > [dict get $target channel]} {
      fail "channel of [format %.2f $gap] um between tiles, over [dict get $target channel]"
    }
  }
}

if {[llength $failures]} {
  puts "check_layout: [llength $failures] failures"
  exit 1
}
puts "check_layout: passed"
