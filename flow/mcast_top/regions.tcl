# Placement regions for the packet tree. Cells of a group must stay inside
# its region; other cells may use the space too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tile_box {index} {
    set box [[[ord::get_db_block] findInst u_tile_$index] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Region between the centres of two tiles, widened by a share of a tile on
# each side, depth microns deep under the row, for the cells whose names
# start with prefix.
proc region_under {name first last widen depth prefix registers_only} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [tile_box $first] first_left tile_bottom first_right
    lassign [tile_box $last] last_left - last_right
    set margin [expr {$widen * ($first_right - $first_left)}]
    set left [expr {($first_left + $first_right) / 2 - $margin}]
    set right [expr {($last_left + $last_right) / 2 + $margin}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round(($tile_bottom - $depth) * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($tile_bottom * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {$registers_only && ![regexp {^(DFF|SDF)} $cell]} continue
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    puts "region $name: $members cells, x $left to $right, $depth um under the tiles"
}

# ROOT
# The root register under the gap between tiles 3 and 4, in the band between
# the SRAMs and the tiles. The skid buffer and the credit counters stay free,
# so that the root's logic can gather round them.
region_under root 3 4 0.25 $::env(TREE_BAND) u_root.root_ 1

# LEVEL 1
# Under tiles 1 to 2 and 5 to 6.
region_under level1_west 1 2 0 16.2 {g_level1[0].} 0
region_under level1_east 5 6 0 16.2 {g_level1[1].} 0

# LEVEL 2
# Under each tile pair, between the centres of its two tiles.
for {set pair 0} {$pair < 4} {incr pair} {
    region_under level2_$pair [expr {2 * $pair}] [expr {2 * $pair + 1}] 0 $::env(TREE_BAND) "g_level2\[$pair\]." 0
}
