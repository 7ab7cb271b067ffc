# Link ports join the tile pins straight below them, so no port buffer may
# pull them across the tile.
set link_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match link_* [$bterm getName]]} { lappend link_nets [[$bterm getNet] getName] }
}
set_dont_touch $link_nets
