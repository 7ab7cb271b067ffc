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

# TILE CLOCK DELAY
# One level up put the tiles' registers 37 to 68 ps ahead of the top's (run
# top_58), beyond the 45.5 ps allowance. A buffer of about 35 ps at SS between
# the branch and each tile pin brings them back inside it. It stands just
# under the pin, so its own wire is short and its delay is that of the cell.
for {set tile 0} {$tile < 8} {incr tile} {
    set box [[[$block findInst u_tile_$tile] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron]) - 2.0}]
    insert_buffer -buffer_cell $::env(TILE_CLOCK_DELAY_CELL) -load_pins [get_pins u_tile_$tile/clk] \
        -location [list $x $y] -buffer_name tile_clock_delay_$tile -net_name tile_clock_$tile
    set clock_net [[[$block findInst u_tile_$tile] findITerm clk] getNet]
    $clock_net setSigType CLOCK
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    puts "tile clock: u_tile_$tile behind $driver on [$clock_net getName]"
}

source [file join [file dirname [info script]] .. common post_cts.tcl]

