run,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
top_turned_row,a1104a3,global route (pin access),,,,,,,stand-in netlist; SRAMs turned R270 in one row at 5.0:1; 1218 SRAM pins without an access point (DRT-0073)
top_upright_standin,a1104a3,global route,,,,,,,stand-in netlist; SRAMs upright; every SRAM pin reached; port buffers pulled the link nets over the tiles and global routing overflowed
top_place_1,9ccc4fb,placement,-459.6,-8306.7,,,,,SS func with ideal clocks and the provisional tile views; worst are scan chain ends of tiles 6 and 7 at the west-edge scan_out pins
top_cts_1,9ccc4fb,clock tree,-708.3,-261994.9,-113.6,,,,tree free to spend skew: register latency 237 to 536 ps; flow's own report against the clock source
top_cts_2,69c7d2e,clock tree,0.0,0.0,10.6,,,,SS func from the mean arrival; skew bounded to 25 ps; 0.0 at lockup latches that borrow; worst flop +39.0 ps
