# Bump array of the top: 50 um pitch, centred on the die, VDD where the
# column and row numbers add up to an even number and VSS elsewhere.
# Run by tclsh with the die's width and height and the core margin, it
# prints the feed points for the sign-off configuration.

set bump_pitch 50.0
set bump_pad 16.0
set strap_width 1.6
set strap_spacing 1.2
set pair_pitch [expr {$bump_pitch / 8}]

proc bump_array {width height} {
    global bump_pitch
    set columns [expr {int($width / $bump_pitch) + 1}]
    set rows [expr {int($height / $bump_pitch) + 1}]
    if {($columns - 1) * $bump_pitch > $width - 4} { incr columns -1 }
    if {($rows - 1) * $bump_pitch > $height - 4} { incr rows -1 }
    set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
    set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
    return [list $x0 $y0 $columns $rows]
}

# Centre of the strap of a net in the pair that runs under a bump line:
# VSS first, then VDD.
proc strap_centre {line net} {
    global strap_width strap_spacing
    set half [expr {($strap_width + $strap_spacing) / 2}]
    return [expr {$net eq "VDD" ? $line + $half : $line - $half}]
}

if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
    lassign $argv width height margin
    lassign [bump_array $width $height] x0 y0 columns rows
    foreach net {VDD VSS} {
        set points {}
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                if {(($i + $j) % 2 == 0) != ($net eq "VDD")} continue
                set line [expr {$x0 + $i * $bump_pitch}]
                set y [expr {$y0 + $j * $bump_pitch}]

                # Every strap of the net that lies wholly under the pad
                set reach [expr {($bump_pad - $strap_width) / 2}]
                foreach shift {-2 -1 0 1 2} {
                    set x [expr {[strap_centre $line $net] + $shift * $pair_pitch}]
                    if {abs($x - $line) > $reach} continue
                    if {$x - $strap_width / 2 < $margin || $x + $strap_width / 2 > $width - $margin} continue
                    foreach dy {-7.2 -3.6 0.0 3.6 7.2} {
                        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
                    }
                }
            }
        }
        puts "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    }
}
