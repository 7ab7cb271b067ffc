Tile synthesis and FIFO depth
=============================

We synthesized the tile at the slow corner (SS, 0.63 V, 100 C) with RVT, LVT
and SLVT cells, the hierarchy kept for counting and every register kept under
its RTL name (``make synth``, ``make depth-sweep``). The RTL is that of commit
2ba8283, with ``FIFO_DEPTH`` patched in a copy under ``build/tile/depth`` for
each depth. The counts are those of the synthesized netlist, before scan flops,
taps, port buffers and the clock tree.

Depth sweep
-----------

===== ======== ======== ============ ====================
Depth Cells    Flops    Area (um²)   Estimated slack
===== ======== ======== ============ ====================
6     7,350    2,695    1,282.9      +3 ps
7     7,734    3,041    1,412.1      0 ps
8     8,262    3,353    1,525.8      +2 ps
9     9,131    3,663    1,645.7      +2 ps
10    9,657    3,973    1,763.0      +2 ps
11    10,145   4,283    1,874.5      +3 ps
12    10,515   4,593    1,981.0      +3 ps
===== ======== ======== ============ ====================

Each entry adds about 310 flops and 370 to 870 cells. Depth 12, the top of the
range, comes nearest 22,000 cells and is the depth that the package sets. The
tile is then at 48% of its planned size. The FIFOs and aligners are smaller
than the architecture's estimates (6,000 and 8,000 cells at depth 8, against
2,640 and 4,680 here), and nothing was added to close the gap, so the planned
size needs correcting rather than the design.

The RTL has changed since the sweep. At commit 5ee60f5, where 93 registers
that always equalled others were dropped, depth 12 gives 9,665 cells and 4,500
flops (1,914.9 um², run tile-2). Depth 12 stays the nearest.

Cells by unit
-------------

================================= =============== ===============
Unit                              Depth 8         Depth 12
                                  cells / flops   cells / flops
================================= =============== ===============
Input register (with its gate)    159 / 155       159 / 155
FIFO, core 0                      1,319 / 1,245   1,970 / 1,865
FIFO, core 1                      1,321 / 1,245   1,961 / 1,865
Aligner, core 0                   2,349 / 340     2,787 / 340
Aligner, core 1                   2,328 / 340     2,787 / 340
Link sender, core 0               61 / 13         62 / 13
Link sender, core 1               59 / 13         66 / 13
Port glue, cores 0 and 1          189 / 2         245 / 2
Tile level (output inverters)     477 / 0         478 / 0
Total                             8,262 / 3,353   10,515 / 4,593
================================= =============== ===============

The tile level holds the inverters between the QN outputs of the flops and the
ports. The Vt mix at depth 12 is 96.6% RVT, 1.5% LVT and 1.9% SLVT, well under
the limit of 32% SLVT.

Scan chains
-----------

At depth 12 the tile had 4,593 flops in the sweep and has 4,500 at 5ee60f5.
With ``TILE_CHAINS`` = 6 each tile chain holds 750 flops, which leaves a top
segment of up to 250 flops in each of the 48 top chains. Five chains (900
flops) would leave 100 flops for a top segment, and the top's estimate of
3,600 scan flops needs 90 in each of 40 chains, which is too close to the
limit for an estimate. We therefore keep six chains.

What was not checked
--------------------

The slack figures are the synthesis estimate. Depths other than 12 were not
taken through layout.
