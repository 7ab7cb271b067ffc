Run v1.3, the release
=====================

Run v1.3 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ECO_ARGS=--release
ATPG_THREADS=6 SHARDS=8 PSIM_JOBS=6 FAULT_JOBS=3`` from a clean clone of
commit f7433ed, with an empty build folder and an empty ``HOME``. With
``SIGNOFF_ECO_ARGS=--release`` each level's whole sign-off is the release
run, so one run gives both verdicts. It took 110 min 30 s and exited 0. Both reports give ``release: true``.

============================ =================================================================
Step                         Result
============================ =================================================================
Release 1.1, both levels     rebuilt through the hold ECO (``7_eco``)
ECOs of both levels          ``8_change`` and ``9_eco`` rebuilt, views in ``views_eco``
``mcast_tile_eco``           ``SIGNOFF PASS mcast_tile_eco: 31 passed`` with ``--release``;
                             frozen 5/5, record 17/17, faults 12/12
Production test              ``test-eco: passed`` (below)
Own checks                   ``checks-eco: passed``: reset cases, scan of every chain, test
                             mode through a shift, 13 BIST runs, SLVT 8.9% and 6.6%,
                             floorplan figures, clock report, flat timing in every mode
``mcast_top_eco``            ``SIGNOFF PASS mcast_top_eco: 33 passed`` with ``--release``;
                             frozen 5/5, rebuilt 11/11, levels, goals 15/15, record 31/31,
                             faults 20/20 with the three planted test faults
============================ =================================================================

The production test ran beside the own checks, after the top's ECO:

================================ ============================================================ =========
Step                             Result                                                       Time
================================ ============================================================ =========
``atpg LEVEL=mcast_top``         stuck-at test coverage 96.30% (fault coverage 90.80%), 2,090 645 s
                                 patterns; transition 92.93% (68.02%), 8,029 patterns
``atpg LEVEL=mcast_tile``        99.77% and 99.15%, 445 and 1,381 patterns                    49 s
``pattern-sim``                  ``PASS patterns 10119 mismatches 0 masked 5899543``          8 min
``fault-sample``                 ``PASS caught 110 of 110``                                   2 min
``undetectable-check``           ``PASS confirmed 25 of 25``
``stil``, ``handoff-test``       8,709,209 cycles (86.946 ms), 840,849,495 bits (105.11 MB)
================================ ============================================================ =========

The ATPG's fault list equals run test-1's byte for byte, and its pattern file
differs only in the first line, which names the build folder. The
committed coverage summary and STIL excerpt equal the ones rebuilt, which
the top's ``rebuilt`` check also holds (11 of 11 views).

``scan_en`` in flat timing of the shift mode, the worse edge of each:

=================== ============ ============
Sink                Setup at SS  Hold at FF
=================== ============ ============
Scan flop SE        +4,975.2 ps  +107.5 ps
Clock gate SE       +4,916.5 ps  +370.5 ps
``scan_out`` gate   +2,104.9 ps  +280.5 ps
=================== ============ ============

The layout is release 1.2's. Both ``9_eco`` DEFs equal run v1.2b's, stamps
aside, as the unchanged target lists of the hold stages with ``scan_en`` free
foretold (record Scan enable timed in shift), and ``frozen`` counts 0 cells
moved at both levels (tile 1,338 added, 673 removed, 421 resized, 3,929 nets
routed again; top 170, 24, 3 and 388). The sign-off figures equal
``runs/signoff.csv``: setup +29.6 ps in the tile and +38.3 ps at the top,
hold +14.5 ps at both, 88.6 mW (estimate). The view read-back
(``make eco-readback``) was not run again, since only the top's shift SDC
view changed.

Commits after f7433ed change documents and run records only, but for
fe2a0b6, which gives the injected-fault self-test a folder of its own and
leaves ``make fault-sample`` as it was.
