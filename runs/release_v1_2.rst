Runs v1.2 and v1.2b, the release
================================

Run v1.2b, the release run
--------------------------

Run v1.2b is a ``make signoff THREADS=8 SIGNOFF_JOBS=6`` from a clean clone
of commit 121f4a6, with an empty build folder and an empty ``HOME``, on a
machine that had replaced the one of run v1.2. It differs from run v1.2 in
one point: the hold stage of release 1.2 now locks the start cells for its
insertions (record Functional ECO of release 1.2, section Frozen figures),
so that no start cell moves. It took 99 min 5 s and exited 0, sharing the
machine for most of that time with the record runs of run eco-lock.

========================== ============================================================
Step                       Result
========================== ============================================================
Release 1.1, both levels   rebuilt through the hold ECO; ``7_eco`` DEFs equal run
                           v1.2-repeat's at both levels, stamps aside
Tile ECO                   368 inputs patched, 1,338 cells added, 673 removed, 74
                           hold buffers, 12,316 start cells locked for them
Tile sign-off              ``SIGNOFF PASS mcast_tile_eco: 31 passed``, ``frozen`` 5 of
                           5 with ``cells_moved`` 0
Top ECO                    2 inputs patched, 170 cells added, 24 removed, no hold
                           buffer; ``9_eco`` DEF equal to run v1.2-repeat's
Top sign-off               ``SIGNOFF PASS mcast_top_eco: 33 passed``, ``frozen`` 5 of
                           5 with ``cells_moved`` 0, ``levels``, ``goals`` 15 of 15,
                           ``record`` 31 of 31, ``faults`` 17 of 17
``make checks-eco``        pass: reset from unknown (cases a to c) at RTL, synthesis
                           and final, scan shift through every chain (tile 6 of 750,
                           top 48 of 857 to 858), scan mode, 13 BIST runs, SLVT share
                           (8.9% tile, 6.6% top), floorplan figures (channels at most
                           6.498 um), clock report (``u_tile_3`` +44.3 ps at SS
                           against 45.5), flat timing in every mode
========================== ============================================================

Flat timing of the two ECO netlists together gave, in func, setup
+30.54 ps at SS and hold +39.16 ps at SS and +15.00 ps at FF, and setup
+92.67 ps and hold +85.85 ps at SS on paths across a tile boundary
(+36.90 ps at FF).

Its figures equal run v1.2's but for the frozen figures and the tile's wire
length: setup at SS +29.6 ps (tile) and +38.3 ps (top), hold at FF +14.5 ps
at both, power 4.75 mW and 88.6 mW, IR drop 0.23% and 0.94% (estimates),
12,390 and 40,306 placed cells. The frozen check now counts, in the tile,
1,338 cells added, 673 removed, 421 resized, 0 moved and 3,929 nets routed
again (run v1.2: 1 moved, 3,931 nets); at the top 170, 24, 3, 0 and 388, as
before. The tile's wire length is 114,346 um (114,347 in run v1.2).
``runs/signoff.csv`` holds the figures of run eco-lock, the build of the
fix in the working tree (``make record-eco``, SIGNOFF PASS at both levels),
whose ``9_eco`` DEFs equal run v1.2b's at both levels.

The release runs were made on run eco-lock's build, the tile first, each
with its own ``--out`` folder:

=============================================== ==================================
Run                                             Verdict
=============================================== ==================================
``signoff run mcast_tile_eco --release -j 4``   ``SIGNOFF PASS mcast_tile_eco: 31
                                                passed``, 15 min 6 s
``signoff run mcast_top_eco --release -j 6``    ``SIGNOFF PASS mcast_top_eco: 33
                                                passed``, 55 min 9 s
``make eco-readback``                           pass: every LEF pin with its shapes
                                                and label in both GDS (489 and
                                                2,841 pins); top from the ECO
                                                views setup +37.4 ps and hold
                                                +27.9 ps at SS in func, hold
                                                +15.0 ps at FF in every mode; 3 min
=============================================== ==================================

A clean ``make signoff`` of commit c654dc6 on the new machine (run
v1.2-repeat) was stopped during the top's sign-off, once the fix above had
made it out of date. Up to then it had given ``SIGNOFF PASS
mcast_tile_eco: 31 passed``, and every check of the top that had ended had
passed, ``goals`` 15 of 15 among them; its ``8_change`` database served to
find the moved cell's cause.

Run v1.2, the first release run
-------------------------------

Run v1.2 is a ``make signoff THREADS=8 SIGNOFF_JOBS=6`` from a clean clone of
commit d67e49b, with an empty build folder and an empty ``HOME``. It rebuilt
release 1.1 at both levels from the RTL in ``rtl/`` through synthesis, layout
and the hold ECO, applied ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy,
ran the functional ECO of the tile and then of the top against the tile's
ECO views, wrote the ECO's hand-off views, ran a whole sign-off of each ECO
configuration without ``--record``, so that ``record`` compared every figure
with ``runs/signoff.csv``, and then the project's own checks on the ECO
netlists (``make checks-eco``).

========================== ============================================================
Step                       Result
========================== ============================================================
Release 1.1, both levels   rebuilt through the hold ECO (``7_eco``), as run v1.1
Tile ECO                   368 inputs patched, 1,338 cells added, 673 removed, 441
                           cells to SLVT, 74 hold buffers (``9_eco``); the ``9_eco``
                           DEF equals run eco-dev's
Tile sign-off              ``SIGNOFF PASS mcast_tile_eco: 31 passed``, ``frozen`` 5 of
                           5, ``equiv`` 5 of 5, ``record`` 17 of 17, ``faults`` 11 of 11
Top ECO                    2 inputs patched, 170 cells added, 24 removed, 13 cells to
                           SLVT, no hold buffer
Top sign-off               ``SIGNOFF PASS mcast_top_eco: 33 passed``, ``frozen`` 5 of
                           5, ``levels`` 1 of 1, ``goals`` 15 of 15, ``record`` 31 of
                           31, ``faults`` 17 of 17
``make checks-eco``        pass: reset from unknown at RTL, synthesis and
                           final, scan shift through every chain (tile 6 of
                           750, top 48 of 857 to 858), scan mode, 13 BIST
                           runs, SLVT share (8.9% tile, 6.6% top), floorplan
                           figures, clock report, flat timing in every mode
Run time                   109 min 13 s, exit 0
========================== ============================================================

Flat timing of the two ECO netlists together (``make checks-eco``) gave, in
func, setup +30.54 ps at SS and hold +40.00 ps at SS and +15.00 ps at FF, and
setup +93.59 ps on paths across a tile boundary; every mode passed.

The top's 15 goals are release 1.1's twelve with the sparse tail-ending
figures raised to 100, and the tail-dense and tail-single figures::

    PASS  goals        15 of 15 items passed, 0 s
    figures: ... bench_back_to_back_tail_rate_2_pct=66 bench_back_to_back_tail_rate_4_pct=100
      bench_back_to_back_tail_rate_16_pct=100 bench_back_to_back_tail_rate_64_pct=100
      bench_back_to_back_tail_dense_rate_4_pct=88 bench_back_to_back_tail_dense_rate_16_pct=96
      bench_back_to_back_tail_single_rate_pct=62 ...
    SIGNOFF PASS mcast_top_eco: 33 passed; not applicable: antenna

Sign-off figures of run v1.2 (``record`` holds each within 2% of
``runs/signoff.csv``):

========================= ================= ================= =================
Figure                    Tile (ECO)        Top (ECO)         Release 1.1
========================= ================= ================= =================
Setup at SS               +29.6 ps          +38.3 ps          +22.0 / +38.7 ps
Hold at FF                +14.5 ps          +14.5 ps          +13.4 / +14.5 ps
Power (estimate)          4.75 mW           88.6 mW           84.7 mW (top)
Placed cells              12,390            40,306            11,725 / 40,160
IR drop (estimate)        0.23%             0.94%             0.22% / 0.93%
========================= ================= ================= =================

The frozen check kept ports, pins, pin order, outline and clock tree at
both levels against release 1.1's ``7_eco.def``. Its figures: tile 1,338
cells added, 673 removed, 421 resized, 1 moved (the input buffer of
``pkt_values[43]``, by the hold stage), 3,931 nets routed again; top 170, 24,
3, 0 and 388.

A first try of the run, from commit 039f121, stopped after the tile's
sign-off: its ``faults`` check failed on two planted faults that read the
placed DEF, which a clean build had not written for the ECO configurations.
Commit d67e49b gives their sign-off that DEF, and the run was started again
from a new clone.

Equal to the build that recorded the figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in ``runs/signoff.csv`` for ``mcast_tile_eco`` and
``mcast_top_eco`` came from run eco-dev, the same ECO stages at the same
thread count on run v1.1's build (record Functional ECO of release 1.2),
until run eco-lock recorded them again.
Run v1.2's tile ECO gives the same ``9_eco`` DEF as run eco-dev, stamps
aside, and its ``record`` checks compare every recorded figure.

Release runs of release 1.2 before the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` was run on run eco-dev's build, whose ECO DEFs
equal run v1.2's, the tile first, since the top's ``levels`` check needs a run
of the tile that judged its GDS. Each run had its own ``--out`` folder.

=============================================== ==================================
Run                                             Verdict
=============================================== ==================================
``signoff run mcast_tile_eco --release -j 4``   ``SIGNOFF PASS mcast_tile_eco: 31
                                                passed``, 18 min
``signoff run mcast_top_eco --release -j 6``    ``SIGNOFF PASS mcast_top_eco: 33
                                                passed``, 56 min
``make eco-readback``                           pass: GDS pins of both levels, top
                                                timing from the ECO views in every
                                                mode
=============================================== ==================================

The read-back timed the top's netlist, SPEF and mode SDCs from the ECO views
with the tile's ECO Liberty and LEF, and gave setup +37.4 ps and hold
+27.9 ps at SS in func, and hold +15.0 ps at FF in every mode.

What was not run
----------------

- ``make worst-paths`` was not run on the ECO netlists. The changed
  endpoints are timed by ``make eco-paths`` instead (record Functional ECO of
  release 1.2; run again on run eco-lock's build, with the same figures),
  and sign-off's ``slack`` covers every path.
- Capture is not simulated, and the change of ``scan_en`` from shift to
  capture is not timed, as in release 1.1.
