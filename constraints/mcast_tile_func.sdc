set tile_mode func
source [file join [file dirname [info script]] mcast_tile.sdc]
