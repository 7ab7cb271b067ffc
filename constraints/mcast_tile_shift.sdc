set tile_mode shift
source [file join [file dirname [info script]] mcast_tile.sdc]
