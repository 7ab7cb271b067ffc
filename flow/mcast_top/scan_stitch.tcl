# Each top chain i is a segment of top flops, a lockup latch and then chain
# i mod n of tile i/n, n being the chains of a tile. The tile scan pins leave
# the port nets first, so that the common stitch sees the top's own flops only
# and splits them evenly.
set block [ord::get_db_block]
set tile_chains [expr {$::env(SCAN_CHAINS) / 8}]
set tile_pins {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set tile [$block findInst u_tile_[expr {$chain / $tile_chains}]]
    set tile_in [$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"]
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % $tile_chains}]\]"]
    $tile_in disconnect
    $tile_out disconnect
    lappend tile_pins [list $tile_in $tile_out]
}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# LOCKUP AND TILE CHAIN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lassign [lindex $tile_pins $chain] tile_in tile_out
    set buffer [$block findInst scan_out_buffer_$chain]
    set segment_end [[$buffer findITerm A] getNet]
    set last_flop ""
    foreach iterm [$segment_end getITerms] {
        if {[$iterm isOutputSignal]} { set last_flop [$iterm getInst] }
    }
    # The latch stands at the tile's pin: the long wire from the last top flop
    # then has a whole cycle up to the latch, and the latch half a cycle to the
    # tile.
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_tile_$chain]
    set pin [$tile_in getBBox]
    $lockup setLocation [$pin xMin] [expr {[$pin yMin] - round(2.0 * $dbu)}]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $segment_end
    [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    set held [odb::dbNet_create $block scan_lockup_tile_net_$chain]
    [$lockup findITerm Q] connect $held
    $tile_in connect $held
    [$buffer findITerm A] disconnect
    set pin [$tile_out getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - round(2.0 * $dbu)}]
    set tile_chain_out [odb::dbNet_create $block scan_tile_out_net_$chain]
    $tile_out connect $tile_chain_out
    [$buffer findITerm A] connect $tile_chain_out
}
puts "scan stitch: $::env(SCAN_CHAINS) chains continue through a lockup latch into their tile"
global_connect
