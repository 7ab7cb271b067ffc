set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(LINK_BUFFER_CELL)]
set width [$master getWidth]

# BAND ROWS
# The rows above the tile row, each with the spans that taps and end caps
# already hold.
set tile_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mcast_tile"} {
        set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    }
}
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $tile_top} continue
    dict set levels [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [$row getSpacing]]
}
set levels [lsort -integer -stride 2 -index 0 $levels]
if {[dict size $levels] != $::env(LINK_BAND_ROWS)} {
    error "link band has [dict size $levels] rows above the tiles, the floorplan sets $::env(LINK_BAND_ROWS)"
}
set taken {}
dict for {y level} $levels { dict set taken $y {} }
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
dict for {y spans} $taken { dict set taken $y [lsort -integer -index 0 $spans] }

# PORTS IN ORDER ALONG THE EDGE
set ports {}
foreach bterm [$block getBTerms] {
    if {![string match link_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set tile_pin [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] != 1 || [[[$tile_pin getInst] getMaster] getName] ne "mcast_tile"} {
        error "port [$bterm getName] does not join one tile pin straight"
    }
    set box [$tile_pin getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $tile_pin]
}
set ports [lsort -integer -index 0 $ports]

# PLACES
# Each buffer goes to the band row where it lands nearest its pin, the rows
# taken in turn on a tie, so that neighbours stagger over the band.
set row_count [dict size $levels]
set row_ys [dict keys $levels]
set next_free {}
foreach y $row_ys { dict set next_free $y 0 }
set index 0
set worst 0
foreach port $ports {
    lassign $port pin_x bterm tile_pin
    set best ""
    for {set turn 0} {$turn < $row_count} {incr turn} {
        set y [lindex $row_ys [expr {($index + $turn) % $row_count}]]
        lassign [dict get $levels $y] orient row_left row_right site
        set x [expr {$row_left + round(($pin_x - $width / 2.0 - $row_left) / double($site)) * $site}]
        set x [expr {max($x, [dict get $next_free $y])}]
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x [expr {$row_left + (($right - $row_left + $site - 1) / $site) * $site}]
            }
        }
        if {$x + $width > $row_right} continue
        set offset [expr {abs($x + $width / 2.0 - $pin_x)}]
        if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $y $x $orient]
        }
    }
    if {$best eq ""} {
        error "no room in the link band for [$bterm getName]"
    }
    lassign $best offset y x orient
    dict set next_free $y [expr {$x + $width}]
    set worst [expr {max($worst, $offset)}]

    # BUFFER
    set name [regsub -all {\W+} [string trimright [$bterm getName] \]] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set port_net [$bterm getNet]
    set tile_net [odb::dbNet_create $block port_buffer_${name}_net]
    $tile_pin disconnect
    $tile_pin connect $tile_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $tile_net
    } else {
        [$buffer findITerm A] connect $tile_net
        [$buffer findITerm Y] connect $port_net
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM

    # Repair must not buffer these nets again or move the buffer away.
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    $tile_net setDoNotTouch 1
    incr index
}
puts [format "link buffers: %d %s in %d rows above y %.3f, at most %.3f um from their pins" \
    $index [$master getName] $row_count [expr {$tile_top / double($dbu)}] [expr {$worst / double($dbu)}]]
