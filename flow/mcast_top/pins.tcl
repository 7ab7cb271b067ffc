set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_depth 0.192

# Port bits in bus order.
proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# Centres at a fixed step on a layer's tracks, the whole group centred on middle.
proc on_tracks {count middle step offset pitch} {
    set first [expr {$middle - ($count - 1) * $step / 2.0}]
    set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
    set places {}
    for {set i 0} {$i < $count} {incr i} { lappend places [expr {$first + $i * $step}] }
    return $places
}

# NORTH: CORE LINKS
# Core n is served by tile n/2, so port bit b of a field of width w per core
# is bit b mod 2w of that tile's port, and the pin goes straight above it, on
# the nearest free M5 track, since half the tile's pins are on M3 and an M3
# and an M5 pin can stand together after a tile strap.
set link_width {link_data 144 link_bytes 5 link_tag 3}
foreach name [port_bits link_*] {
    regexp {^(\w+)\[(\d+)\]$} $name -> field bit
    set width [expr {[dict exists $link_width $field] ? [dict get $link_width $field] : 1}]
    set tile [expr {$bit / (2 * $width)}]
    set tile_inst [$block findInst u_tile_$tile]
    set iterm [$tile_inst findITerm "$field\[[expr {$bit % (2 * $width)}]\]"]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set track [expr {round(($x - 0.012) / 0.048)}]
    for {set step 1} {[info exists link_track_taken($track)]} {incr step} {
        set track [expr {$track + ($step % 2 ? $step : -$step)}]
    }
    set link_track_taken($track) $name
    set x [expr {0.012 + $track * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_top - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# SOUTH: INGRESS, AXI4-LITE, CLOCK AND RESET
# Ingress sits in the middle under the writer, AXI4-Lite to its west, and
# the clock at the centre under the root.
set south [concat [port_bits s_axi_*] [port_bits axi_phase] [port_bits rst_n] [port_bits clk] \
    [port_bits act_valid] [port_bits act_ready] [port_bits act_last] [port_bits act_data*]]
set clock_index [lsearch $south clk]
set middle [expr {($die_left + $die_right) / 2}]
set places [on_tracks [llength $south] $middle 0.384 0.012 0.048]
set shift [expr {$middle - [lindex $places $clock_index]}]
foreach name $south x $places {
    set x [expr {$x + round($shift / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_bottom + $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# WEST: TEST ACCESS PORT AND SCAN
set west [concat [port_bits tck] [port_bits tms] [port_bits tdi] [port_bits tdo] [port_bits tdo_en] \
    [port_bits trst_n] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set tile_bottom [expr {[[[$block findInst u_tile_0] getBBox] yMin] / double($dbu)}]
set places [on_tracks [llength $west] [expr {($die_bottom + $tile_bottom) / 2}] 0.48 0.012 0.048]
foreach name $west y $places {
    place_pin -pin_name $name -layer M4 -location [list [expr {$die_left + $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
}
