level,run,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
mcast_tile,tile-1-place,7518d6c,placement,12.3,0.0,,,,2443,RTL 5f03fe1; ideal clocks under the layout flow's constraints; 70.47 um die
mcast_tile,tile-1,7518d6c,GDS,-53.2,-53.2,6.1,1,0,2550,RTL 5f03fe1; SS func after routing: only the input gate enable from pkt_mask and pkt_valid at 650 ps outside; hold at FF
mcast_tile,tile-2-place,5ee60f5,placement,-17.0,-31.2,,,,2375,RTL 5ee60f5; ideal clocks; worst path u_input.in_count to u_fifo.empty (19 cells)
mcast_tile,tile-2,5ee60f5,GDS,13.2,0.0,11.8,1,0,2489,RTL 5ee60f5; pkt_valid and pkt_mask at 500 ps outside; SS func from the flow's SPEF; hold at FF (SS +31.9)
mcast_tile,tile-2-signoff,5ee60f5,sign-off,17.1,0.0,10.5,,0,2466,whole sign-off run: SS func/capture setup; hold at FF; IR 0.25%; bench and gatesim of the top bench fail
mcast_top,top_turned_row,a1104a3,global route (pin access),,,,,,75793,stand-in netlist; SRAMs turned R270 in one row at 5.0:1; 1218 SRAM pins without an access point (DRT-0073)
mcast_top,top_upright_standin,a1104a3,global route,,,,,,105877,stand-in netlist; SRAMs upright; every SRAM pin reached; port buffers pulled the link nets over the tiles and global routing overflowed
mcast_top,top_place_1,9ccc4fb,placement,-459.6,-8306.7,,,,110271,SS func with ideal clocks and the provisional tile views; worst are scan chain ends of tiles 6 and 7 at the west-edge scan_out pins
mcast_top,top_cts_1,9ccc4fb,clock tree,-708.3,-261994.9,-113.6,,,110271,tree free to spend skew: register latency 237 to 536 ps; flow's own report against the clock source
mcast_top,top_cts_2,69c7d2e,clock tree,0.0,0.0,10.6,,,110271,SS func from the mean arrival; skew bounded to 25 ps; 0.0 at lockup latches that borrow; worst flop +39.0 ps
mcast_top,top_route_1,69c7d2e,detailed route,,,,,4,,provisional tile views; four M4 markers where the stacked bitmaps meet
mcast_top,top_route_2,69c7d2e,global route,,,,2801 nets on 2382 tracks,,,value channel 21.6 um too narrow for the newer RTL
mcast_top,top_route_3,8748718,GDS,-192.4,-3640.4,-61.4,0,13,106454,"as 8748718 before the tile halo, root region and tile clock changes; 13 M6 markers at tile 3; root skid paths -96 ps"
mcast_top,top_route_4,8748718,GDS,-7.0,-10.7,-27.1,0,0,106454,root region on the root register only; tile clock pins one level up; hold WNS at FF (-4.0 at SS)
mcast_top,top_signoff_1,8748718,sign-off,0.0,0.0,-9.0,0,0,106454,whole sign-off FAIL; setup met everywhere; one shift hold path; drop 2.82% against 1.9%; 2496 link ports without a top buffer
mcast_top,top_port_band,dfbc6b5,global route,,,,1956140,,107445,uncommitted trial on dfbc6b5: four rows of port buffers above the tiles; 390 buffers placed south of the tiles; repair then added 106985 buffers; not kept
mcast_top,top_route_5,dfbc6b5,GDS,0.0,0.0,-92.4,0,0,106454,denser grid; flow drop 1.78%; link outputs of tile 1 early by the tree (SS hold from the path report)
mcast_top,top_tile_balance,dfbc6b5,GDS,-107.3,-11757.7,-225.3,0,0,106454,uncommitted trial on dfbc6b5: tile clock pins centred by delay buffers on the estimated tree; routed link_credit hold -225 ps; not kept
mcast_top,top_route_6,db137b5,GDS,-5.4,-21.4,-3.1,0,0,106454,final flow; path report at SS func and FF; flow drop 1.81% VDD and 2.00% VSS; sign-off slack passes all 84 items
mcast_top,top_signoff_2,db137b5,sign-off,0.0,0.0,0.0,0,0,106454,whole sign-off FAIL; slack 84 of 84 pass; VDD drop 2.09% against 1.9%; port buffers; tile scan inputs in equiv
mcast_top,top_port_buffers,54262ef,GDS,0.0,0.0,9.8,45 tracks,0,107940,"2496 BUFx2 link port buffers fixed in four rows between tiles and north edge; die 611.28 x 176.58; sign-off electrical 25 of 25, slack 84 of 84, placement pass; flat func FF hold on link_credit +3.49 ps (-3.44 before); 45 tracks over after global routing (9 before) in the logic channels, none in the band; detailed route clean"
mcast_tile,release-1-tile,0755d1e,sign-off,17.0,0.0,10.5,,0,2466,"make signoff from a clean clone; whole sign-off FAIL on gatesim only (0 of 20 from all ones, bench reset without an edge); IR 0.25%; 11,746 cells"
mcast_top,release-1-top,0755d1e,sign-off,0.0,0.0,7.0,,0,106454,"make signoff from a clean clone; FAIL on equiv, rtl (tile scan inputs), electrical (2,496 link ports), ir (VDD 2.09%), levels; flat FF hold -3.44 ps on link_credit; checks-sim pass"
mcast_tile,release-2-tile,eb2a28a,sign-off,17.1,0.0,10.5,,0,2466,"make signoff from a clean clone; SIGNOFF PASS; IR 0.25%; 11,746 cells"
mcast_top,release-2-top,eb2a28a,sign-off,0.0,0.0,6.9,,0,107940,"make signoff from a clean clone; SIGNOFF PASS; VDD drop 1.47% (estimate); 37,185 cells; flat hold at FF +3.16 ps on link_credit; own checks pass"
mcast_tile,release-3-tile,ec660ce,sign-off,17.1,0.0,10.5,,0,2466,make signoff from a clean clone; SIGNOFF PASS; every figure equal to release-2
mcast_top,release-3-top,ec660ce,sign-off,0.0,0.0,6.9,,0,107940,make signoff from a clean clone; SIGNOFF PASS; figures equal to release-2; top Liberty views now with tile and SRAM paths; own checks pass
mcast_tile,handoff-views-tile,84a9d11,hand-off views,,,,,,,"make handoff from the release-3 database; GDS has every LEF pin (489) with its label; views equal the committed copies (rebuilt 8 of 8)"
mcast_top,handoff-views-top,84a9d11,hand-off views,0.0,0.0,10.8,,,,"make handoff from the release-3 database; top netlist, SPEF and SDC timed with the tile's LEF and Liberty: SS setup 0.0 hold 28.5, FF hold 10.8 (shift 10.9 against sign-off's 6.9); GDS has every LEF pin (2,841); rebuilt 9 of 9"
mcast_top,top_outline_a,,placement,-241.3,,,,,101466,"67.23 um tiles upright; writer band kept; func SS ideal clocks without scan_out ports; 20 failing endpoints"
mcast_top,top_outline_b,,placement,-225.2,,,,,98938,"writer band dropped, south pins at 0.144 um; 38 failing endpoints, packer and AXI paths up to 703 um; not kept"
mcast_tile,tile_58,f371df2,sign-off,22.0,0.0,12.1,,0,4520,"65.61 um core, 0.81 um margin, north pins on M3 and M5; signoff run --out so_tile_a: all pass but record (new outline); 57.6% routed, 11,715 cells, IR 0.22%, 4.27 mW"
mcast_top,top_58,,GDS,0.0,0.0,,0,0,101466,"585.36 x 173.34 um with the 67.23 um tiles upright; first route: tile flops 37 to 68 ps ahead of the top mean (allowance 45.5), flat hold -6.44 ps at SS on scan_in[0]; with a 35 ps buffer under each tile clock pin: tiles -6.8 to +14.8 ps, flat timing passes (func hold +22.4 SS, +1.9 FF); utilization 8.6%"
mcast_tile,eco-1-tile,c998f89,sign-off,16.8,0.0,14.5,,0,2467,"ECO stage on release-3's tile database; 6 BUFx2 on hold endpoints below 15 ps at FF; timing, layout and drc pass; 7_eco.v equal to 6_final.v with scan_en at 0"
mcast_top,eco-1-top,c998f89,sign-off,0.0,0.0,13.1,,0,107940,"ECO stage on release-3's top database against release-3's tile views; 173 BUFx2 (15 ps hold margin, 26 ps at tile pins); timing, layout and drc pass; flat FF hold across a tile boundary 16.78 ps; 7_eco.v equal to 6_final.v with scan_en at 0"
mcast_tile,v1.0-tile,36dd9d8,sign-off,3.9,0.0,13.8,,0,4520,"make signoff from a clean clone at 8 threads; SIGNOFF PASS (29 checks); ECO 16 hold buffers; 11,731 cells, 57.7% routed, IR 0.22%, 4.27 mW; --release PASS"
mcast_top,v1.0-top,36dd9d8,sign-off,0.0,0.0,13.7,,0,101466,"make signoff from a clean clone; SIGNOFF FAIL on levels only (macro GDS named the hand-off copy); ECO 163 hold buffers; own checks pass; flat hold +36.35 SS, +14.85 FF"
mcast_top,v1.0-top-record,17efa68,sign-off,0.0,0.0,13.7,,0,101466,"whole run with --record on the same flow's build after the levels fix; SIGNOFF PASS (31 checks); 83.1 mW, IR 0.90% VDD / 0.87% VSS (estimates); 37,172 cells"
mcast_top,v1.0b,17efa68,sign-off,0.0,0.0,13.7,,0,101466,"make signoff from a clean clone at 8 threads, 85 min; SIGNOFF PASS at both levels, own checks pass; recorded figures equal runs/signoff.csv; top --release PASS (32 checks)"
mcast_tile,v1.1-tile-6final,7f1a5f0,sign-off,22.0,0.0,12.1,,,4520,"sign-off timing only on run v1.1's 6_final, before the ECO stage; 8 checks pass"
mcast_top,v1.1-top-6final,7f1a5f0,sign-off,38.7,0.0,-14.3,,,101466,"sign-off timing only on run v1.1's 6_final, before the ECO stage; slack fails on 3 hold endpoints at FF (link_credit[7] to u_tile_3), electrical on the trst_n port"
mcast_tile,v1.1-tile,7f1a5f0,sign-off,22.0,0.0,13.4,,0,4520,"make signoff from a clean clone at 8 threads, 85 min; SIGNOFF PASS (30 checks, record compared); ECO 10 hold buffers, 6 chains cut for setup; 11,725 cells; --release PASS"
mcast_top,v1.1-top,7f1a5f0,sign-off,38.7,0.0,14.5,,0,101466,"make signoff from a clean clone; SIGNOFF PASS (32 checks, record 28 of 28, 12 goals incl. rates 40/66/85/100/100/100 and tail 66/80/94/98); ECO 102 hold buffers and a trst_n port buffer; 40,160 cells; 84.7 mW, IR 0.93% (estimates); own checks pass; flat hold +14.85 FF"
mcast_tile,v1.1-tile-release,7f1a5f0,sign-off,22.0,0.0,13.4,,0,4520,"signoff run --release on run v1.1's build, 15 min; SIGNOFF PASS (30 checks)"
mcast_top,v1.1-top-release,7f1a5f0,sign-off,38.7,0.0,14.5,,0,101466,"signoff run --release on run v1.1's build after the tile's, 44 min; SIGNOFF PASS (32 checks, levels, goals, faults and record pass); make handoff-readback passes"
mcast_tile,eco-dev-tile,c268987,sign-off,29.6,0.0,14.5,,0,4520,"release 1.2 functional ECO on run v1.1's build (make tile-eco, THREADS=8): 368 inputs patched, 1,338 cells added, 673 removed, 441 to SLVT, 74 hold buffers; whole sign-off of mcast_tile_eco with --record: SIGNOFF PASS (30 checks, frozen kept ports, pins, pin order, outline, clock tree); 12,390 cells; SLVT 8.9%"
mcast_top,eco-dev-top,c268987,sign-off,38.3,0.0,14.5,,,101466,"release 1.2 functional ECO on run v1.1's build (make top-eco): 2 inputs patched (switch_idle, switch_idle_more), 170 cells added, 24 removed; mcast_top_eco sign-off with --record without drc: 30 passed, faults failed on its fault entries (mended in e187348); rates tail 66/100/100/100, tail-dense 88/96, tail-single 62; 88.6 mW (estimate)"
mcast_tile,eco-dev-tile-release,d67e49b,sign-off,29.6,0.0,14.5,,0,4520,"signoff run mcast_tile_eco --release on run eco-dev's build, 18 min; SIGNOFF PASS (31 checks)"
mcast_tile,v1.2-tile,d67e49b,sign-off,29.6,0.0,14.5,,0,4520,"run v1.2: make signoff THREADS=8 SIGNOFF_JOBS=6 from a clean clone, empty HOME, 109 min 13 s for both levels and make checks-eco; SIGNOFF PASS mcast_tile_eco (31 checks, frozen 5/5, record 17/17, faults 11/11); 12,390 cells"
mcast_top,v1.2-top,d67e49b,sign-off,38.3,0.0,14.5,,0,101466,"run v1.2: SIGNOFF PASS mcast_top_eco (33 checks, frozen 5/5, levels, goals 15/15, record 31/31, faults 17/17); make checks-eco passes; rates tail 66/100/100/100, tail-dense 88/96, tail-single 62; 88.6 mW (estimate)"
mcast_top,eco-dev-top-release,d67e49b,sign-off,38.3,0.0,14.5,,0,101466,"signoff run mcast_top_eco --release on run eco-dev's build after the tile's, 56 min; SIGNOFF PASS (33 checks); make eco-readback passes (top from the ECO views setup +37.4 ps SS, hold +15.0 ps FF)"
mcast_tile,v1.2-repeat-tile,c654dc6,sign-off,29.6,0.0,14.5,,0,4520,"make signoff THREADS=8 SIGNOFF_JOBS=6 from a clean clone on a replaced machine; SIGNOFF PASS mcast_tile_eco (31 checks); stopped during the top's sign-off once the hold stage's start-cell lock made it out of date; its 8_change served to find why input102 moved"
mcast_tile,eco-lock-tile,121f4a6,sign-off,29.6,0.0,14.5,,0,4520,"hold stage with start cells locked (ECO_LOCK_START=1) on a fresh build, THREADS=8; 7_eco DEFs equal run v1.2-repeat's; make record-eco: SIGNOFF PASS mcast_tile_eco (30 checks with --record), cells_moved 0, 3,929 nets rerouted; only wire length moves (114,346 um)"
mcast_top,eco-lock-top,121f4a6,sign-off,38.3,0.0,14.5,,0,101466,"make record-eco on run eco-lock's build: SIGNOFF PASS mcast_top_eco (32 checks with --record); 9_eco DEF equal to run v1.2-repeat's; cells_moved 0"
mcast_tile,v1.2b-tile,121f4a6,sign-off,29.6,0.0,14.5,,0,4520,"run v1.2b, the release run: make signoff THREADS=8 SIGNOFF_JOBS=6 from a clean clone, empty HOME, 99 min 5 s for both levels and make checks-eco, exit 0; SIGNOFF PASS mcast_tile_eco (31 checks, frozen 5/5 with cells_moved 0, record 17/17, faults 11/11); 9_eco DEF equal to run eco-lock's"
mcast_top,v1.2b-top,121f4a6,sign-off,38.3,0.0,14.5,,0,101466,"run v1.2b: SIGNOFF PASS mcast_top_eco (33 checks, frozen 5/5 with cells_moved 0, levels, goals 15/15, record 31/31, faults 17/17); make checks-eco passes (flat func setup +30.54, hold +39.16 SS / +15.00 FF); rates tail 66/100/100/100, tail-dense 88/96, tail-single 62; 88.6 mW (estimate)"
mcast_tile,eco-lock-tile-release,121f4a6,sign-off,29.6,0.0,14.5,,0,4520,"signoff run mcast_tile_eco --release on run eco-lock's build, 15 min 6 s; SIGNOFF PASS (31 checks)"
mcast_top,eco-lock-top-release,121f4a6,sign-off,38.3,0.0,14.5,,0,101466,"signoff run mcast_top_eco --release on run eco-lock's build after the tile's, 55 min 9 s; SIGNOFF PASS (33 checks); make eco-readback passes (GDS pins of both levels; top from the ECO views setup +37.4 ps SS, hold +15.0 ps FF)"
mcast_top,test-1,66905a2,production test,,,,,,,"make test-eco on run eco-lock's build, 18 min 7 s: 93 setup constants; ATPG flat top stuck-at TC 96.30% FC 90.80% 2,090 patterns, transition TC 92.93% FC 68.02% 8,029 patterns (605 s, 6 threads); tile 99.77%/99.15%; pattern-sim PASS 10,119 patterns 0 mismatches; fault-sample 110 of 110; undetectable-check 25 of 25; 86.9 ms, 105 MB"
mcast_tile,v1.3-tile,f7433ed,sign-off,29.6,0.0,14.5,,0,4520,"run v1.3 (make signoff with --release, 110 min 30 s): SIGNOFF PASS mcast_tile_eco as a release run (31 checks, frozen 5/5 with cells_moved 0, record 17/17, faults 12/12); 9_eco DEF equal to run v1.2b's"
mcast_top,v1.3-top,f7433ed,sign-off,38.3,0.0,14.5,,0,101466,"run v1.3: SIGNOFF PASS mcast_top_eco as a release run (33 checks, frozen 5/5 with cells_moved 0, rebuilt 11/11, goals 15/15, record 31/31, faults 20/20); test-eco and checks-eco pass (production test figures equal run test-1's; scan_en flat setup +2,104.9, hold +107.5 FF); 9_eco DEF equal to run v1.2b's"
mcast_top,class-4,a940235,production test,,,,,,,"make atpg on release 1.2's netlists, 4 threads, 920 s: stuck-at TC 96.29% 2,090 patterns, transition TC 88.54% 8,053 patterns with 43,448 AP faults counted against it (release 1.3: 96.30%, 92.93%); tile 99.77%/91.29%; undetectable-check 58 of 58 with every class, proof kind and clock class drawn"
mcast_top,test-2,bfb5d72,production test,,,,,,,"make atpg at both levels (6 threads; top 1,238 s, 1.7 GB), atpg-sample, stil and handoff-test on release 1.2's netlists, then pattern-sim, fault-sample and undetectable-check: flat top stuck-at TC 99.25% (u_reader 97.28%) with 149 memory patterns, transition TC 90.16% with 43,448 AP counted against it and 366 memory transition patterns; SRAM read data to first storage 33.34%; tile 99.80%/91.39%; pattern-sim PASS 10,658 patterns 0 mismatches in both runs (X and random SRAM contents); fault-sample 150 of 150; undetectable-check 40 of 40; 91.6 ms, 110.7 MB"
mcast_tile,v1.4-tile,03b2d65,sign-off,29.6,0.0,14.5,,0,4520,"run v1.4 (make signoff with --release, 120 min 17 s, tile sign-off beside the top's ECO): SIGNOFF PASS mcast_tile_eco as a release run (31 checks, frozen 5/5 with cells_moved 0, record 17/17, faults 12/12); 9_eco DEF equal to run v1.3's"
mcast_top,v1.4-top,03b2d65,sign-off,38.3,0.0,14.5,,0,101466,"run v1.4: SIGNOFF PASS mcast_top_eco as a release run (33 checks, frozen 5/5 with cells_moved 0, rebuilt 11/11, goals 15/15, record 31/31, faults 23/23); test-eco (ATPG 1,295 s, stuck-at 99.25%, transition 90.16%, pattern-sim 10,658 patterns 0 mismatches in both runs, fault-sample 150 of 150, undetectable-check 40 of 40) and checks-eco pass; fault lists equal run test-2's; 9_eco DEF equal to run v1.3's"
mcast_tile,brk-1,2fe0aa3,sign-off,,,,,,,"release 1.1's tile (7_eco) through sign-off's power check alone (--only power): 4.2705 mW, against run v1.4's 4.7536 (record Power of release 1.4)"
mcast_top,brk-2,15e64ed,power,,,,,,,"leakage at SS (100 C) by threshold on the 9_eco netlists (scripts/leakage_ss.tcl): tile RVT 24.2, LVT 14.5, SLVT 61.9 uW; top's own cells 433 uW, 79% SLVT"
mcast_tile,est-tile,2fe0aa3,estimate,,,,,,,"OpenSTA on 9_eco with run v1.4's activity, cells changed in place at a 35 ps guard: thresholds and sizes -0.08 mW, sizes alone -0.01 mW (4.83 mW read for run v1.4's 4.75); 633 repair buffers out with timing ignored -0.04 mW"
mcast_tile,est-tile-bound,2fe0aa3,estimate,,,,,,,"every cell off the clock nets at its smallest RVT size with timing ignored: -0.14 mW, about 4.61 mW at sign-off's scale"
mcast_top,est-top,2fe0aa3,estimate,,,,,,,"OpenSTA on 9_eco with run v1.4's activity, 40 ps guard: thresholds and sizes -1.2 mW; 14,664 buffers out with timing ignored -6.8 mW"
mcast_tile,power-tile-1,33a0315,ECO,4.1,,13.5,,,,"power stage, sizes and thresholds, 2,182 cells, 948 nets routed again: rejected, func SS setup 4.09 ps at u_aligner.residue[54] from a router detour on an untouched net (3.3 to 9.2 fF)"
mcast_tile,power-tile-2,33a0315,ECO,23.0,,13.9,,,,"thresholds alone (working copy, later e351a02's POWER_RESIZE=0), 1,716 cells, no net routed again; queries equal to 9_eco's at every worst; 4.6967 mW (sign-off power check alone)"
mcast_tile,power-tile-3,33a0315,ECO,,,,,,,"sizes, thresholds and buffers with reverts after routing (working copy): 16 of 181 buffers out; rejected, setup 13.0 ps in the stage after two rounds"
mcast_tile,power-tile-4,4584450,ECO,,,,,,,"thresholds alone, each endpoint judged on the routed extraction: rejected, used[3] 29.54 ps under its 30.00 ps floor, slowed by an off-path inverter's swap through a full adder's slew"
mcast_tile,power-tile-5,a0be0d0,ECO,23.0,,13.9,,,,"thresholds alone with the neighbour guards: 1,711 cells, SLVT 1,099 to 557; queries pass"
mcast_top,power-top-1,8290d90,ECO,30.1,,14.7,,,,"sizes, thresholds and buffers on the flow's constraints: 5,686 buffers out, 10,960 cells changed; rejected, func SS 30.10 ps against 33.34"
mcast_top,power-top-2,4584450,ECO,34.2,,14.7,,,,"the same in the functional mode: queries pass"
mcast_top,power-top-3,a0be0d0,ECO,35.1,,14.7,,,,"with the neighbour guards: 6,067 buffers out, 803 put back, 11,241 cells changed, SLVT 2,675 to 657; queries pass (func SS 35.13 against 34.34)"
mcast_tile,power-so-tile,a0be0d0,sign-off,29.6,0.0,14.5,,0,4520,"signoff run mcast_tile_power --record: SIGNOFF OPEN, 29 passed, goals open (power_mw 4.6967 against 4.51)"
mcast_top,power-so-top-p,a0be0d0,sign-off,,,,,,,"signoff run mcast_top_power --only power on run power-so-tile's figure: 85.556 mW against 85.45; own cells 21.059 mW (23.693 in run v1.4)"
mcast_top,power-tc,b47381d,production test,,,,,,,"make test-and-checks-power on the 10_power netlists (6 ATPG threads, 57 min): stuck-at TC 99.29% (u_reader 97.15%), transition TC 90.67%, 10,893 patterns; pattern-sim 0 mismatches in both runs; fault-sample 150 of 150; undetectable-check 40 of 40; 93.6 ms, 113.2 MB; checks-power passed, flat func setup +11.28 ps at SS (30.54 in release 1.4), hold +14.95 ps at FF"
mcast_top,power-rb,b47381d,views,35.5,0.0,15.0,,,,"make power-readback: GDS pins of both views, the top timed from the hand-off views, setup at SS and hold at FF in every mode"
mcast_top,power-so-top-1,b47381d,sign-off,,,,,,,"signoff run mcast_top_power on run power-top-3, stopped after electrical failed: 84 pins of the scan enable tree over the 320 ps slew limit (364.5 ps), from 280 of its buffers taken out"
mcast_top,power-top-4,bd5273b,ECO,33.7,,14.7,,,,"the scan enable and test mode trees (919 cells) keep their size: 5,644 buffers out, 804 put back, 10,861 cells changed, SLVT 2,675 to 656; queries pass (func SS 33.68 against 34.34)"
mcast_top,power-tc2,bd5273b,production test,,,,,,,"make checks-power and make test-power (6 ATPG threads) on run power-top-4: stuck-at TC 99.29% (u_reader 97.29%), transition TC 90.69%, 10,527 patterns; pattern-sim 0 mismatches in both runs; fault-sample 150 of 150; undetectable-check 40 of 40; 90.5 ms, 109.4 MB; checks-power passed, flat func setup +9.35 ps at SS, hold +14.91 ps at FF"
mcast_top,power-so-top,28380de,sign-off,40.0,0.0,14.2,,0,101466,"signoff run mcast_top_power in two parts, --record on every check but rebuilt and faults, then --only rebuilt,faults after the production test: open levels (the tile's run is OPEN) and goals (power_mw 85.547 against 85.45), every other check passes; own cells 21.053 mW"
mcast_tile,dev-1,6318311,ECO,,,,,40,,"make tile top tile-eco with the reset gate's false path in the base constraints: the rebuilt tile's chains and timing views differ from release 1.1's, and the change stage's detailed routing left 40 violations; the exception changed synthesis although it matches no path of release 1.1"
mcast_tile,v14-synth,ac126f1,synthesis,,,,,,,"make synth at release 1.4's content with a comment added to the tile's constraints: netlist equal to the unchanged build's, so a comment alone moves nothing"
mcast_tile,dev-3,8695cc7,ECO,20.9,,,,,,"exceptions joined by the mode files only where the gate is present: release 1.1 rebuilt equal (views and chains), 370 targets (368 and two port buffers); sign-off structure found a loop through output469, the new gate fed from its own port net"
mcast_tile,dev-4,8d74a53,ECO,20.9,,,,0,,"patched ports' nets left out of the patch's sources: 1,134 cells by the patch, 698 removed, 1,373 after repair, 3,786 nets routed again, 508 to SLVT, 107 hold buffers"
mcast_top,dev-4,8d74a53,ECO,15.6,,,,0,,"6 targets: switch_idle, switch_idle_more and the buffers of act_ready, s_axi_awready, s_axi_wready and s_axi_arready; 174 cells by the patch, 27 removed; the reset exception's flop pattern matched nothing in flat timing (AXI ready ports -353 ps)"
mcast_tile,dev-5,8869e67,ECO,20.9,,,,0,,"make tile-eco top-eco THREADS=8 with the synchronizer found from the ready ports: 9_eco DEF equal to dev-4's"
mcast_top,dev-5,8869e67,ECO,15.6,,,,0,,"9_eco DEF equal to dev-4's; the change stage's repair did not touch the reset paths"
mcast_top,tb-before,ac126f1,bench,,,,,,,"the reset trials of eco/tb_reset.patch on release 1.4's RTL: run/test=reset BENCH FAIL 20 errors, every ready output high at the first edge after the fall"
mcast_top,tb-after,cd8b8c7,bench,,,,,,,"the same with eco/rtl_reset.patch: bench 16 of 16 at the top and 13 of 13 at the tile"
mcast_top,dev-tc2,f8fd7e7,production test,30.5,,15.0,,,,"make test-and-checks THREADS=4 ATPG_THREADS=6 on the dev-5 netlists: stuck-at TC 99.25% (u_reader 97.05%), transition TC 90.07%, 10,973 patterns, pattern-sim 0 mismatches in both runs, fault-sample 150 of 150, undetectable-check 40 of 40, 94.3 ms; checks-eco passed, rst_n to the ready outputs at most 821.96 ps"
mcast_tile,dev-so-tile,f8fd7e7,sign-off,30.1,0.0,14.0,,0,4520,"whole sign-off of mcast_tile_eco with --record on the dev-5 build: SIGNOFF PASS, 30 passed; 5.825 mW over the peak load window"
mcast_top,dev-so-top-a,f8fd7e7,sign-off,38.4,0.0,14.5,,0,101466,"every check of mcast_top_eco but rebuilt, levels and faults, with --record: 27 passed, power and ir stopped for want of the tile's report"
mcast_tile,v1.6,5520df6,sign-off,30.1,0.0,14.0,,0,4520,"make signoff --release from a clean clone: release 1.1 and both ECOs rebuilt, 9_eco DEFs and every committed view equal the development build's; SIGNOFF PASS mcast_tile_eco, 31 passed, release; stopped in the production test after 68 min"
mcast_top,selftest-reset,dde6938,checks,,,,,,,"make selftest-flat-reset-ready on the release 1.6 netlists with a 1 ps limit: failed as expected, rst_n to act_ready 513.17 ps, the AXI ready outputs 440.90 to 569.99 ps, link_ready up to 821.96 ps"
mcast_top,dev-so-top-pw,dde6938,sign-off,,,,,,,"signoff run mcast_top_eco --only power --record: 103.936 mW at TT over the peak load window, each tile at its own run's 5.825 mW"
mcast_top,dev-so-top-rel,dde6938,sign-off,38.4,0.0,14.5,,0,101466,"make LEVEL=mcast_top signoff-eco-level SIGNOFF_ECO_ARGS=--release on the release 1.6 build after its production test: SIGNOFF PASS mcast_top_eco: 33 passed"
mcast_top,ci-1.6,dde6938,CI,,,,,,,".ci/run from a clean clone with an empty home, four threads, on a loaded machine: exit 0 in 1,937 s"
