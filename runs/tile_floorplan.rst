Tile floorplan, pins, grid and scan
===================================

The tile is laid out by ``make finish RTL_AT=...`` at ``FIFO_DEPTH`` 12. The
size was derived on run tile-1 (RTL 5f03fe1), and the pins, grid and scan
figures below are those of run tile-2 (RTL and scripts 5ee60f5), whose RTL had
dropped 93 registers that always equalled others.

Size
----

The core is sized so that the scan netlist, grown by 10% for the clock tree and
hold buffers, fills 58% of it. We counted the scan netlist on a first
placement at a 70.2 um core, after the scan swap, taps, port buffers, the
scan enable tree and the lockup latches were in.

============================================== ==============
Step                                           Cell area (um²)
============================================== ==============
Synthesized netlist                            1,986
Scan flops swapped in (4,593 x 0.073 um²)      2,321
Taps and end caps                              2,344
Port buffers, scan enable tree, lockups        2,432
After placement repair (scan netlist, *S*)     2,447
============================================== ==============

    core area = 1.10 x 2,447 / 0.58 = 4,641 um², a side of 68.12 um

We round the side up to whole rows, 253 rows of 0.27 um, so the core is
68.31 um square. A margin of 1.08 um on every side holds the pins, and the die
is 70.47 um square. Eight tiles with 10 um channels then span 633.8 um.

At the 68.31 um core the placed design of tile-1 covered 2,443 um² of
4,666 um² (52.3%), and after routing 2,550 um² (54.6%). Tile-2 places
2,375 um² (50.9%, ``make check-layout``) and ends at 2,489 um² (53.3%). The
tree and hold buffers added 4 to 5% of the scan netlist, not the 10% planned
for. With tile-2's scan netlist the same rule would give a core of 67.23 um
(249 rows). We keep 68.31 um so that the top's floorplan keeps its tile size,
and will size again if the RTL moves the scan netlist by more than about 5%.

Pins
----

All pins stand on M5 tracks at the die edge, and skip the tracks under the M5
straps so that each leaves straight into the core.

====== ============================================================ ==========
Edge   Pins, west to east                                           Pitch
====== ============================================================ ==========
South  ``scan_in``, ``scan_en``, ``pkt_free[0]``, ``credit_err[0]``, 0.40 um
       ``pkt_valid``, ``pkt_last``, ``pkt_mask``, ``pkt_tag``,
       ``pkt_count``, ``pkt_bitmap``, ``pkt_values[63:0]``,
       ``rst_n``, ``clk`` (middle), ``pkt_values[127:64]``,
       ``pkt_free[1]``, ``credit_err[1]``, ``scan_out``
North  West half: core 0's ``link_data``, ``link_bytes``,           0.22 um
       ``link_tag``, ``link_valid``, ``link_last``, ``link_ready``,
       ``link_credit``. East half: the same for core 1
====== ============================================================ ==========

Supply grid
-----------

======== =================== ========= ======== ================================
Layer    Use                 Width     Pitch    Notes
======== =================== ========= ======== ================================
M1, M2   rails               0.018 um  0.54 um  follow the rows
M5       straps, vertical    0.12 um   5.4 um   VDD and VSS 0.072 um apart
M6       straps, horizontal  0.288 um  5.4 um   the tile's supply pins
======== =================== ========= ======== ================================

The straps start 2.7 um from the core's edge. The M6 straps are the pins that
the top's M7 straps cross. Taps (also the end caps) stand 25 um apart in each
row.

Scan
----

The 4,500 flops became SDFH scan flops of the same drive and Vt after the
floorplan, and were stitched after global placement. Flops are grouped by the
clock branch that clocks them, each group is ordered along bands of 5 um that
run alternately east and west, the groups follow one another in the same
order, and the list is cut into ``TILE_CHAINS`` equal chains.

================================= ===================================
Item                              Result
================================= ===================================
Chains                            6
Flops per chain                   750
Lockup latches (DLLx1)            29, one at each change of branch
Scan enable tree                  4 quadrant buffers (BUFx12f) and
                                  276 leaf buffers (BUFx4) for
                                  4,529 enable pins
Placement buffers removed         193
================================= ===================================

The chain list (``scan_chains.tsv``) gives each cell's chain, place, clock
net and whether its output is inverted from ``scan_in``. SDFHx1 has only QN,
so every flop inverts.
