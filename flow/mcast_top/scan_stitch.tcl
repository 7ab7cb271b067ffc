# Each top chain i is a segment of top flops, a lockup latch and then chain
# i mod n of tile i/n, n being the chains of a tile. The tile scan pins leave
# the port nets first, so that the common stitch sees the top's own flops only
# and splits them evenly.
set block [ord::get_db_block]
set tile_chains [expr {$::env(SCAN_CHAINS) / 8}]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Port and repair buffers that stand between a tile's scan pin and its port go
# too, or they would be left hanging with an undriven input.
proc clear_to_port {net toward_port_is_load} {
    while {[llength [$net getBTerms]] == 0} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            if {$toward_port_is_load && [$iterm isInputSignal]} { set next [[$inst findITerm Y] getNet] }
            if {!$toward_port_is_load && [$iterm isOutputSignal]} { set next [[$inst findITerm A] getNet] }
            if {$next ne ""} { odb::dbInst_destroy $inst; break }
        }
        odb::dbNet_destroy $net
        if {$next eq "" || $next eq "NULL"} return
        set net $next
    }
}

set tile_pins {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set tile [$block findInst u_tile_[expr {$chain / $tile_chains}]]
    set tile_in [$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"]
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % $tile_chains}]\]"]
    foreach {iterm toward_port_is_load} [list $tile_in 0 $tile_out 1] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0} { clear_to_port $net $toward_port_is_load }
    }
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

    # The chain's end is held at 0 at the tile's pin unless scan_en is high.
    # The route from the east tiles to the west edge is over 500 um long, and
    # without the gate it carried the last flop's functional toggles and an
    # at-speed path in every mode but shift.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    $gate setLocation [$pin xMin] [expr {[$pin yMin] - round(2.0 * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $tile_chain_out
    [$gate findITerm B] connect [[[$tile_out getInst] findITerm scan_en] getNet]
    set gated [odb::dbNet_create $block scan_out_gated_net_$chain]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
}
puts "scan stitch: $::env(SCAN_CHAINS) chains continue through a lockup latch into their tile and leave it through a gate on scan_en"
global_connect
