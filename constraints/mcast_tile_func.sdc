set tile_mode func
source [file join [file dirname [info script]] mcast_tile.sdc]

# RESET GATE
# The ready gate puts rst_n in link_ready's fan-in. Its exceptions join only
# where the gate is present, so that release 1.1 is timed as before.
set link_ready_sources [lmap pin [get_fanin -to [get_ports {link_ready[0]}] -startpoints_only -flat] {get_full_name $pin}]
if {"rst_n" in $link_ready_sources} {
  source [file join [file dirname [info script]] mcast_tile_reset.sdc]
}
