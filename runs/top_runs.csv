run,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
top_turned_row,a1104a3,global route (pin access),,,,,,75793,stand-in netlist; SRAMs turned R270 in one row at 5.0:1; 1218 SRAM pins without an access point (DRT-0073)
top_upright_standin,a1104a3,global route,,,,,,105877,stand-in netlist; SRAMs upright; every SRAM pin reached; port buffers pulled the link nets over the tiles and global routing overflowed
top_place_1,9ccc4fb,placement,-459.6,-8306.7,,,,110271,SS func with ideal clocks and the provisional tile views; worst are scan chain ends of tiles 6 and 7 at the west-edge scan_out pins
top_cts_1,9ccc4fb,clock tree,-708.3,-261994.9,-113.6,,,110271,tree free to spend skew: register latency 237 to 536 ps; flow's own report against the clock source
top_cts_2,69c7d2e,clock tree,0.0,0.0,10.6,,,110271,SS func from the mean arrival; skew bounded to 25 ps; 0.0 at lockup latches that borrow; worst flop +39.0 ps
top_route_1,69c7d2e,detailed route,,,,,4,,provisional tile views; four M4 markers where the stacked bitmaps meet
top_route_2,69c7d2e,global route,,,,2801 nets on 2382 tracks,,,value channel 21.6 um too narrow for the newer RTL
top_route_3,8748718,GDS,-192.4,-3640.4,-61.4,0,13,106454,"as 8748718 before the tile halo, root region and tile clock changes; 13 M6 markers at tile 3; root skid paths -96 ps"
top_route_4,8748718,GDS,-7.0,-10.7,-27.1,0,0,106454,root region on the root register only; tile clock pins one level up; hold WNS at FF (-4.0 at SS)
