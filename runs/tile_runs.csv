run,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
tile-1-place,7518d6c,placement,12.3,0.0,,,,2443,RTL 5f03fe1; ideal clocks under the layout flow's constraints; 70.47 um die
tile-1,7518d6c,GDS,-53.2,-53.2,6.1,1,0,2550,RTL 5f03fe1; SS func after routing: only the input gate enable from pkt_mask and pkt_valid at 650 ps outside; hold at FF
tile-2-place,5ee60f5,placement,-17.0,-31.2,,,,2375,RTL 5ee60f5; ideal clocks; worst path u_input.in_count to u_fifo.empty (19 cells)
tile-2,5ee60f5,GDS,13.2,0.0,11.8,1,0,2489,RTL 5ee60f5; pkt_valid and pkt_mask at 500 ps outside; SS func from the flow's SPEF; hold at FF (SS +31.9)
tile-2-signoff,5ee60f5,sign-off,17.1,0.0,10.5,,0,2466,whole sign-off run: SS func/capture setup; hold at FF; IR 0.25%; bench and gatesim of the top bench fail
