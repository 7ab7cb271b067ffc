# PIN SLOTS
# Pins stand on M3 or M5 tracks at the die edge and skip the tracks under the
# M5 supply straps, so that every pin leaves straight into the core.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

set ::pin_slots [dict create \
  tracks {M3 {0.036 0.009 0.018} M5 {0.048 0.012 0.024}} \
  strap_pitch $::env(STRAP_PITCH) \
  strap_start [expr {$core_left + $::env(STRAP_OFFSET) - 0.1}] \
  strap_span [expr {2 * $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING) + 0.2}] \
  die_height $die_height]

proc free_track {layer x} {
  dict with ::pin_slots {}
  lassign [dict get $tracks $layer] track_pitch track_offset
  set track [expr {round(($x - $track_offset) / $track_pitch)}]
  while 1 {
    set x [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($x - $strap_start + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_span} {
      return $x
    }
    incr track
  }
}

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend bits [list 0 $name]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Pins spread evenly from one x to another, taking the layers in turn.
proc place_row {names edge from to layers} {
  set die_height [dict get $::pin_slots die_height]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $::pin_slots tracks $layer] pitch - width
    set x [free_track $layer [expr {$from + ($i + 0.5) * $step}]]
    while {[list $layer $x] in $used} {
      set x [free_track $layer [expr {$x + $pitch}]]
    }
    lappend used [list $layer $x]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.192] -force_to_die_boundary
  }
}

# SOUTH EDGE
# The packet bus from the tree, each core's free and credit error pulses on its
# own side, reset and scan. The clock stands in the middle of the edge.
set values [bus_bits pkt_values*]
set half [expr {[llength $values] / 2}]
set south [concat \
  [bus_bits scan_in*] [bus_bits scan_en] {pkt_free[0]} {credit_err[0]} \
  [bus_bits pkt_valid] [bus_bits pkt_last] [bus_bits pkt_mask*] [bus_bits pkt_tag*] \
  [bus_bits pkt_count*] [bus_bits pkt_bitmap*] [lrange $values 0 [expr {$half - 1}]] \
  [bus_bits rst_n] [lrange $values $half end] \
  {pkt_free[1]} {credit_err[1]} [bus_bits scan_out*]]
set middle_slot [expr {[llength $south] / 2}]
set south [linsert $south $middle_slot clk]
place_row $south south 0.5 [expr {$die_width - 0.5}] M5

# NORTH EDGE
# Core 0 takes the west half and core 1 the east half, each link in bit order.
# Neighbouring pins alternate between M3 and M5, so that each layer has a pin
# every 0.42 um and the top's port buffers reach every one.
set middle [expr {$die_width / 2}]
for {set core_index 0} {$core_index < 2} {incr core_index} {
  set flit_bits [lrange [bus_bits link_data*] [expr {$core_index * 144}] [expr {$core_index * 144 + 143}]]
  set bytes_bits [lrange [bus_bits link_bytes*] [expr {$core_index * 5}] [expr {$core_index * 5 + 4}]]
  set tag_bits [lrange [bus_bits link_tag*] [expr {$core_index * 3}] [expr {$core_index * 3 + 2}]]
  set link [concat $flit_bits $bytes_bits $tag_bits \
    "link_valid\[$core_index\]" "link_last\[$core_index\]" \
    "link_ready\[$core_index\]" "link_credit\[$core_index\]"]
  if {$core_index == 0} {
    place_row $link north 0.5 [expr {$middle - 0.5}] {M5 M3}
  } else {
    place_row $link north [expr {$middle + 0.5}] [expr {$die_width - 0.5}] {M5 M3}
  }
}

# Nothing may be left to the pin placer.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} {
    error "pin [$bterm getName] has no place on the tile's edges"
  }
}
