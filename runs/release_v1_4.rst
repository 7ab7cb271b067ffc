Run v1.4, the release
=====================

Run v1.4 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ECO_ARGS=--release
ATPG_THREADS=6 SHARDS=8 PSIM_JOBS=6 FAULT_JOBS=3`` from a clean clone of
commit 03b2d65, with an empty build folder and an empty ``HOME``. It took
120 min 17 s and exited 0. Both sign-off reports give ``release: true``. The
tile's sign-off now runs beside the top's ECO, which shortened the run.

============================ =================================================================
Step                         Result
============================ =================================================================
Release 1.1, both levels     rebuilt through the hold ECO (``7_eco``)
ECOs of both levels          ``8_change`` and ``9_eco`` rebuilt, views in ``views_eco``
``mcast_tile_eco``           ``SIGNOFF PASS mcast_tile_eco: 31 passed`` with ``--release``;
                             frozen 5/5, record 17/17, faults 12/12
Production test              ``test-eco: passed`` (below)
Own checks                   ``checks-eco: passed``
``mcast_top_eco``            ``SIGNOFF PASS mcast_top_eco: 33 passed`` with ``--release``;
                             frozen 5/5, rebuilt 11/11, levels, goals 15/15, record 31/31,
                             faults 23/23 with the three new test faults
============================ =================================================================

The production test ran beside the own checks, after the top's ECO:

================================ ============================================================ =========
Step                             Result                                                       Time
================================ ============================================================ =========
``atpg LEVEL=mcast_top``         stuck-at test coverage 99.25% (fault coverage 93.59%), 2,239 1,295 s
                                 patterns; transition 90.16% (69.25%), 8,419 patterns
``atpg LEVEL=mcast_tile``        99.80% and 91.39%, 448 and 1,404 patterns                    73 s
``pattern-sim``                  ``PASS patterns 10658 mismatches 0`` in run unknown and in
                                 run random, ``masked 6400797`` in each
``fault-sample``                 ``PASS caught 150 of 150`` (151 runs in 154 s)
``undetectable-check``           ``PASS confirmed 40 of 40``
``stil``, ``handoff-test``       9,174,318 cycles (91.592 ms), 885,734,526 bits (110.72 MB)
================================ ============================================================ =========

The ATPG's fault lists at both levels equal run test-2's byte for byte, and
the top's pattern file differs only in its first line, which names the
build folder. The committed coverage summary and STIL excerpt equal the
ones rebuilt.

The layout is release 1.2's. Both ``9_eco`` DEFs equal run v1.3's, which
equal run v1.2b's, and ``frozen`` counts 0 cells moved at both levels.
The sign-off figures equal ``runs/signoff.csv`` (``record`` passes at both
levels): setup +29.6 ps in the tile and +38.3 ps at the top, hold +14.5 ps
at both, 88.6 mW (estimate). The three new sign-off faults failed as they
must: ten memory patterns against SRAM models that OR the write, ten memory
transition patterns with the write enable broken, and a sampled
clock-network fault with one predicted fail left out. The view read-back
(``make eco-readback``) was not run again, since no view but the test
summary and the STIL excerpt changed.

Commits after 03b2d65 change documents and run records only.

