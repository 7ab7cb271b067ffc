# Stand-in LEF and Liberty of mcast_tile, used by the top only until the
# tile's own abstract exists. Ports come from a Yosys JSON dump of the RTL.
# usage: tclsh provisional_tile.tcl PORTS.json OUT_DIR
package require json

lassign $argv ports_json out_dir
set channel [open $ports_json]
set ports [dict get [json::json2dict [read $channel]] modules mcast_tile ports]
close $channel
file mkdir $out_dir

# PLANNED SIZE
set side 71.01                          ;# 58% of the scan netlist plus tree margin
set track_offset 0.012                  ;# M5 tracks
set track_pitch 0.048
set pin_depth 0.192

# TIMING ASSUMED INSIDE THE TILE (ns)
set insertion 0.150                     ;# tile clock tree, clock pin to flop
set clock_to_output 0.055
set setup 0.030
set hold 0.012
set pin_cap 0.0012

# PIN ORDER
proc bits {ports name} {
    set width [llength [dict get $ports $name bits]]
    if {$width == 1} { return [list $name] }
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc core_bits {ports core} {
    set names {}
    foreach {name width} {link_valid 1 link_data 144 link_bytes 5 link_last 1 link_tag 3 link_credit 1 link_ready 1} {
        for {set i 0} {$i < $width} {incr i} {
            set bit [expr {$core * $width + $i}]
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}

set north_west [core_bits $ports 0]
set north_east [core_bits $ports 1]
set south {}
foreach name {pkt_valid pkt_last pkt_mask pkt_bitmap pkt_count pkt_tag pkt_free credit_err rst_n scan_en scan_in scan_out} {
    lappend south {*}[bits $ports $name]
}
set half [expr {[llength $south] / 2}]
set south [concat [lrange $south 0 $half-1] [bits $ports clk] [lrange $south $half end] [bits $ports pkt_values]]

# Spread a list of pins over [low, high) on the given edge.
proc spread {names low high} {
    global track_offset track_pitch
    set count [llength $names]
    set step [expr {max(4, int(($high - $low) / $count / $track_pitch))}]
    set first [expr {int(($low + ($high - $low - ($count - 1) * $step * $track_pitch) / 2 - $track_offset) / $track_pitch)}]
    set places {}
    foreach name $names {
        lappend places $name [expr {$track_offset + $first * $track_pitch}]
        incr first $step
    }
    return $places
}

set north [concat [spread $north_west 1.0 [expr {$side / 2 - 0.5}]] [spread $north_east [expr {$side / 2 + 0.5}] [expr {$side - 1.0}]]]
set south [spread $south 1.0 [expr {$side - 1.0}]]

# LEF
set lef [open $out_dir/mcast_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mcast_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mcast_tile 0 0 ;\n  SIZE $side BY $side ;\n  SYMMETRY X Y ;"
foreach {edge places} [list north $north south $south] {
    foreach {name x} $places {
        set base [regsub {\[.*} $name {}]
        set direction [string toupper [dict get $ports $base direction]]
        set use [expr {$base eq "clk" ? "CLOCK" : "SIGNAL"}]
        set y0 [expr {$edge eq "north" ? $side - $pin_depth : 0}]
        set y1 [expr {$edge eq "north" ? $side : $pin_depth}]
        puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.012}] $y0 [expr {$x + 0.012}] $y1]
        puts $lef "    END\n  END $name"
    }
}
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + 0.288 < $side} {set y [expr {$y + 5.4}]} {
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $side [expr {$y + 0.288}]]
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $side $side ;"
}
puts $lef [format "    LAYER M5 ;\n      RECT 0.000 %.3f %.3f %.3f ;" [expr {$pin_depth + 0.2}] $side [expr {$side - $pin_depth - 0.2}]]
puts $lef "    LAYER M6 ;\n      RECT 0.000 0.000 $side $side ;"
puts $lef "  END\nEND mcast_tile\n\nEND LIBRARY"
close $lef

# LIBERTY, one file a corner
proc scalar_table {kind value} {
    return "          $kind (scalar) \{ values (\"[format %.4f $value]\") ; \}"
}

proc timing_groups {direction scale} {
    global insertion clock_to_output setup hold
    set text {}
    if {$direction eq "input"} {
        foreach {type value} [list setup_rising [expr {($setup - $insertion) * $scale}] hold_rising [expr {($hold + $insertion) * $scale}]] {
            append text "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;\n"
            append text "[scalar_table rise_constraint $value]\n[scalar_table fall_constraint $value]\n      \}\n"
        }
    } else {
        set delay [expr {($insertion + $clock_to_output) * $scale}]
        append text "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;\n        timing_sense : non_unate ;\n"
        append text "[scalar_table cell_rise $delay]\n[scalar_table cell_fall $delay]\n"
        append text "[scalar_table rise_transition 0.020]\n[scalar_table fall_transition 0.020]\n      \}\n"
    }
    return $text
}

foreach {corner scale} {ss 1.0 tt 0.75 ff 0.6} {
    set lib [open $out_dir/mcast_tile_$corner.lib w]
    puts $lib "library (mcast_tile_$corner) \{"
    puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
    puts $lib "  capacitive_load_unit (1,pf) ;\n  leakage_power_unit : \"1nW\" ;\n  pulling_resistance_unit : \"1kohm\" ;"
    puts $lib "  nom_process : 1 ;\n  nom_temperature : 25 ;\n  nom_voltage : 0.7 ;"
    foreach threshold {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        puts $lib "  $threshold : 50 ;"
    }
    foreach threshold {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $lib "  $threshold : 20 ;" }
    foreach threshold {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $lib "  $threshold : 80 ;" }
    set widths [lsort -unique -integer [lmap {name port} $ports { llength [dict get $port bits] }]]
    foreach width $widths {
        if {$width == 1} continue
        puts $lib "  type (bus_$width) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $width ;"
        puts $lib "    bit_from : [expr {$width - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
    }
    puts $lib "  cell (mcast_tile) \{\n    area : [expr {$side * $side}] ;\n    interface_timing : true ;"
    dict for {name port} $ports {
        set direction [dict get $port direction]
        set width [llength [dict get $port bits]]
        if {$width == 1} {
            puts $lib "    pin ($name) \{\n      direction : $direction ;"
        } else {
            puts $lib "    bus ($name) \{\n      bus_type : bus_$width ;\n      direction : $direction ;"
        }
        if {$direction eq "input"} {
            puts $lib "      capacitance : $pin_cap ;"
        } else {
            puts $lib "      max_capacitance : 0.08 ;"
        }
        if {$name eq "clk"} {
            # The tree inside the tile, which the top's tree builder allows for.
            puts $lib "      clock : true ;"
            foreach type {max_clock_tree_path min_clock_tree_path} {
                puts $lib "      timing () \{\n        timing_type : $type ;"
                puts $lib "[scalar_table cell_rise [expr {$insertion * $scale}]]\n[scalar_table cell_fall [expr {$insertion * $scale}]]\n      \}"
            }
            puts $lib "    \}"
            continue
        }
        puts -nonewline $lib [timing_groups $direction $scale]
        puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
}
