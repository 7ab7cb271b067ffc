set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TILE ROW
# Every tile stands upright under the band of link buffers. The tile's north
# pins alternate between M3 and M5, and only an upright tile at a multiple of
# 0.144 um (both track pitches) puts every pin of both layers on the top's
# tracks. A mirrored tile cannot, since the two layers' track offsets differ.
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_channel [expr {($core_right - $core_left - 8 * $tile_width) / 7}]
set tile_bottom [expr {$core_top - $::env(LINK_BAND) - $tile_height}]
set track_step 0.144
for {set k 0} {$k < 8} {incr k} {
    set x [expr {$core_left + $k * ($tile_width + $tile_channel)}]
    set x [expr {round($x / $track_step) * $track_step}]
    if {$x < $core_left} { set x [expr {$x + $track_step}] }
    if {$x + $tile_width > $core_right} { set x [expr {$x - $track_step}] }
    place_macro -macro_name u_tile_$k -location [list [format %.3f $x] $tile_bottom] -orientation R0 -exact
}

# SRAM ROW
# Order along the row: set 0 value bank 0, bank 1, bitmap, then set 1 alike.
proc sram_key {inst} {
    set name [$inst getName]
    set set_index [expr {[regexp {set_?(\d)} $name -> digit] ? $digit : 9}]
    set kind [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? 0 : 1}]
    return [format "%s %d %s" $set_index $kind $name]
}
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams [list [sram_key $inst] $inst]
    }
}
set srams [lmap entry [lsort -index 0 $srams] { lindex $entry 1 }]
set sram_gap 2.16

if {$::env(SRAM_ROW) eq "turned"} {
    # Turned R270, every macro's pin edge faces north towards the reader and
    # the root, and the row is one value macro's width high.
    set orientation R270
    set row_length [expr {$sram_gap * ([llength $srams] - 1)}]
    set row_height 0.0
    foreach inst $srams {
        set master [$inst getMaster]
        set row_length [expr {$row_length + [microns [$master getHeight]]}]
        set row_height [expr {max($row_height, [microns [$master getWidth]])}]
    }
    set row_bottom [expr {$core_bottom + ($tile_bottom - $core_bottom - $row_height) / 2}]
    set row_bottom [expr {floor($row_bottom / 0.27) * 0.27}]
    # Macros start on an M5 track, which puts their supply stripes on tracks.
    set x [expr {$centre - $row_length / 2}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    foreach inst $srams {
        set master [$inst getMaster]
        set y [expr {$row_bottom + $row_height - [microns [$master getWidth]]}]
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
        set x [expr {$x + [microns [$master getHeight]] + $sram_gap}]
    }
} else {
    # Upright, each value pair faces its own logic channel and the bitmaps
    # stand stacked with their pins towards the centre channel, which holds
    # the reader under the root. The stacked bitmaps keep a gap, because their
    # end pins shut each other in at the joint:
    #   set 0 value 0 (pins east) | channel | set 0 value 1 (pins west) |
    #   bitmaps (pins east) | centre | set 1 value 0 (pins east) | channel |
    #   set 1 value 1 (pins west)
    set value_channel 32.4
    set centre_channel 43.2
    set row_top [expr {$tile_bottom - $::env(TREE_BAND)}]
    proc value_macro {srams set_index bank} {
        set values [lsearch -all -inline -regexp [lmap inst $srams { $inst getName }] "set_?$set_index.*value"]
        return [lindex [lsort $values] $bank]
    }
    set bitmaps [lmap inst $srams {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} continue
        set inst
    }]
    set value_width [microns [[[$block findInst [value_macro $srams 0 0]] getMaster] getWidth]]
    set value_height [microns [[[$block findInst [value_macro $srams 0 0]] getMaster] getHeight]]
    set bitmap_width [microns [[[lindex $bitmaps 0] getMaster] getWidth]]
    set bitmap_height [microns [[[lindex $bitmaps 0] getMaster] getHeight]]
    set row_bottom [expr {$row_top - $value_height}]

    # Centres of the pieces from west to east, the centre channel on the middle.
    set west_edge [expr {$centre - $centre_channel / 2 - $bitmap_width - 2 * $value_width - $value_channel - $sram_gap}]
    set places [list \
        [value_macro $srams 0 0] MY $west_edge $row_bottom \
        [value_macro $srams 0 1] R0 [expr {$west_edge + $value_width + $value_channel}] $row_bottom \
        [[lindex $bitmaps 0] getName] MY [expr {$centre - $centre_channel / 2 - $bitmap_width}] [expr {$row_top - $bitmap_height}] \
        [[lindex $bitmaps 1] getName] MY [expr {$centre - $centre_channel / 2 - $bitmap_width}] [expr {$row_top - 2 * $bitmap_height - $sram_gap}] \
        [value_macro $srams 1 0] MY [expr {$centre + $centre_channel / 2}] $row_bottom \
        [value_macro $srams 1 1] R0 [expr {$centre + $centre_channel / 2 + $value_width + $value_channel}] $row_bottom]
    foreach {name orientation x y} $places {
        set x [expr {round($x / 0.054) * 0.054}]
        set y [expr {round($y / 0.048) * 0.048}]
        place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
    }
}

foreach inst [concat $srams [lmap k {0 1 2 3 4 5 6 7} { $block findInst u_tile_$k }]] {
    $inst setPlacementStatus FIRM
}
