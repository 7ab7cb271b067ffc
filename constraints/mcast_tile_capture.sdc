set tile_mode capture
source [file join [file dirname [info script]] mcast_tile.sdc]
