# TILE CLOCK PINS
# A tile's own tree makes its registers late by the insertion delay in its
# view, and the tree builder left the tile pins only some 80 ps ahead of the
# top's registers, so link_credit missed hold. Each tile pin moves one level up
# its branch, to the input net of the buffer that drove it. A finer balance by
# delay buffers, judged on the estimated tree, missed by up to 225 ps once
# routed and is not used.
set block [ord::get_db_block]
for {set tile 0} {$tile < 8} {incr tile} {
    set clock_pin [[$block findInst u_tile_$tile] findITerm clk]
    set leaf_net [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set branch_net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $branch_net
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
    }
    puts "tile clock: u_tile_$tile now on [$branch_net getName]"
}

source [file join [file dirname [info script]] .. common post_cts.tcl]

