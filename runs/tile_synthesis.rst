Tile synthesis and FIFO depth
=============================

We synthesized the tile at the slow corner (SS, 0.63 V, 100 C) with RVT, LVT
and SLVT cells, the hierarchy kept for counting and every register kept under
its RTL name (``make depth-sweep RTL_AT=5ee60f5``). ``FIFO_DEPTH`` is patched
in a copy of the RTL under ``build/tile/depth`` for each depth. The counts are
those of the synthesized netlist, before scan flops, taps, port buffers and the
clock tree.

Depth sweep
-----------

===== ======== ======== ============ ====================
Depth Cells    Flops    Area (um²)   Estimated slack
===== ======== ======== ============ ====================
6     7,068    2,638    1,243.4      0 ps
7     7,383    2,948    1,352.1      +1 ps
8     8,050    3,260    1,473.8      +18 ps
9     8,617    3,570    1,584.8      +1 ps
10    9,065    3,880    1,703.0      +5 ps
11    9,498    4,190    1,813.6      +3 ps
12    9,665    4,500    1,914.9      +2 ps
===== ======== ======== ============ ====================

Each entry adds 310 flops and 170 to 670 cells. Depth 12, the top of the
range, comes nearest 22,000 cells and is the depth that the package sets. The
tile is then at 44% of its planned size. The FIFOs and aligners are smaller
than the architecture's estimates (6,000 and 8,000 cells at depth 8, against
2,644 and 4,487 here), and nothing was added to close the gap, so the planned
size needs correcting rather than the design. An earlier sweep on the RTL of
2ba8283, before 93 registers that always equalled others were dropped, gave
8,262 cells at depth 8 and 10,515 at depth 12.

Cells by unit
-------------

================================= =============== ===============
Unit                              Depth 8         Depth 12
                                  cells / flops   cells / flops
================================= =============== ===============
Input register (with its gate)    159 / 155       159 / 155
FIFO, core 0                      1,320 / 1,245   1,963 / 1,865
FIFO, core 1                      1,324 / 1,245   1,961 / 1,865
Aligner, core 0                   2,237 / 296     2,395 / 296
Aligner, core 1                   2,250 / 296     2,393 / 296
Link sender, core 0               42 / 8          44 / 8
Link sender, core 1               41 / 8          41 / 8
Port glue, cores 0 and 1          185 / 2         216 / 2
Tile level                        492 / 5         493 / 5
Total                             8,050 / 3,260   9,665 / 4,500
================================= =============== ===============

The tile level holds the inverters between the QN outputs of the flops and the
ports, and the five flops of the shared link ready delay. The Vt mix
at depth 12 is 93.9% RVT, 4.8% LVT and 1.3% SLVT, well under the limit of 32%
SLVT.

Scan chains
-----------

At depth 12 the tile has 4,500 flops. With ``TILE_CHAINS`` = 6 each tile
chain holds 750 flops, which leaves a top segment of up to 250 flops in each
of the 48 top chains. Five chains (900 flops) would leave 100 flops for a top
segment, and the top's estimate of 3,600 scan flops needs 90 in each of 40
chains, which is too close to the limit for an estimate. We therefore keep six
chains.

What was not checked
--------------------

The slack figures are the synthesis estimate. Depths other than 12 were not
taken through layout.
