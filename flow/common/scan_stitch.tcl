set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::scan_band_height 5.0

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Bands run west to east, then east to west, from the south edge up.
proc serpentine_key {x y} {
  set band [expr {int($y / $::scan_band_height)}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc serpentine_compare {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}

proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SCAN FLOPS BY CLOCK BRANCH
set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  dict lappend branches [$clock getName] $inst
}

set groups {}
dict for {clock flops} $branches {
  set keyed {}
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend keyed [list {*}[serpentine_key $x $y] $flop]
  }
  set ordered [lmap item [lsort -command serpentine_compare $keyed] { lindex $item 2 }]
  set count [llength $flops]
  lappend groups [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $clock $ordered]
}
set groups [lsort -command serpentine_compare $groups]

set all_flops {}
foreach group $groups {
  lappend all_flops {*}[lindex $group 3]
}

# CHAINS OF EQUAL LENGTH
set chain_count $::env(SCAN_CHAINS)
set total [llength $all_flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $all_flops $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain must not end on the first stage of a synchronizer, where the
  # crossing check would find a scan path into it.
  set keep [expr {[llength $members] - 1}]
  while {$keep >= 0 && [matches_any [[lindex $members $keep] getName] $::env(SCAN_NO_CHAIN_END)]} {
    incr keep -1
  }
  if {$keep >= 0} {
    set moved [lindex $members $keep]
    set members [lreplace $members $keep $keep]
    lappend members $moved
  }
  lappend chains $members
}

# STITCHING
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind\tclock\toutput_inverted"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set first [lindex $members 0]
  lassign [center $first] x y

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [add_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain $x $y]
  set source [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $source

  set position 0
  set inverted 0
  set previous ""
  foreach flop $members {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "" && [$clock getName] ne [[[$previous findITerm CLK] getNet] getName]} {
      lassign [center $flop] x y
      set lockup [add_cell DLLx1_ASAP7_75t_R scan_lockup_${chain}_$lockups $x $y]
      set held [odb::dbNet_create $block scan_lockup_net_${chain}_$lockups]
      [$lockup findITerm D] connect $source
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm Q] connect $held
      puts $chain_file "$chain\t$position\t[$lockup getName]\tlockup\t[[[$previous findITerm CLK] getNet] getName]\t$inverted"
      incr position
      incr lockups
      set source $held
    }
    [$flop findITerm SI] connect $source
    set inverted [expr {!$inverted}]
    puts $chain_file "$chain\t$position\t[$flop getName]\tflop\t[$clock getName]\t$inverted"
    incr position
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_chain_net_${chain}_$position]
      [$flop findITerm QN] connect $source
    }
    set previous $flop
  }

  # The RTL ties the scan outputs low: drop whatever drives the port now.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin [$driver getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && $net ne $out_net && [$pin isInputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  lassign [center $previous] x y
  set buffer [add_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net
  puts "scan stitch: chain $chain has [llength $members] flops from [$first getName] to [$previous getName]"
}
close $chain_file
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"

# SCAN ENABLE TREE
# Buffers that placement put on the enable are taken out again, and the loads
# are regrouped by place: a leaf buffer serves up to 24 enables in one square
# of the core, and one buffer a quadrant drives the leaves.
proc buffer_tree_loads {net inverted buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      lappend buffers $inst
      buffer_tree_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}] buffers loads
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] of $master inverted"
    } else {
      lappend loads $iterm
    }
  }
}

set port_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_net $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}
set buffers {}
set loads {}
buffer_tree_loads $enable_net 0 buffers loads
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

set leaf_size 5.0
set leaf_loads 24
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set leaves {}
foreach iterm $loads {
  lassign [center [$iterm getInst]] x y
  dict lappend leaves [list [expr {int($x / $leaf_size)}] [expr {int($y / $leaf_size)}]] $iterm
}

set quadrants {}
dict for {bin iterms} $leaves {
  lassign $bin column row
  set x [expr {($column + 0.5) * $leaf_size}]
  set y [expr {($row + 0.5) * $leaf_size}]
  set quadrant [list [expr {$x > $middle_x}] [expr {$y > $middle_y}]]
  set groups [expr {([llength $iterms] + $leaf_loads - 1) / $leaf_loads}]
  set share [expr {([llength $iterms] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $iterms]} {incr first $share} {
    dict lappend quadrants $quadrant [list $x $y [lrange $iterms $first [expr {$first + $share - 1}]]]
  }
}

set leaf_index 0
dict for {quadrant bins} $quadrants {
  lassign $quadrant east north
  set x [expr {($east ? 1.5 : 0.5) * $middle_x}]
  set y [expr {($north ? 1.5 : 0.5) * $middle_y}]
  set name scan_enable_quadrant_${east}_$north
  set driver [add_cell BUFx12f_ASAP7_75t_R $name $x $y]
  set quadrant_net [odb::dbNet_create $block ${name}_net]
  [$driver findITerm A] connect $enable_net
  [$driver findITerm Y] connect $quadrant_net
  foreach bin $bins {
    lassign $bin x y iterms
    set leaf [add_cell BUFx4_ASAP7_75t_R scan_enable_leaf_$leaf_index $x $y]
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_${leaf_index}_net]
    [$leaf findITerm A] connect $quadrant_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf_index
  }
}
puts "scan stitch: scan enable reaches [llength $loads] pins through [dict size $quadrants] quadrant and $leaf_index leaf buffers, [llength $buffers] placement buffers removed"

global_connect
