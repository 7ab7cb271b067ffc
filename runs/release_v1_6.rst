Run v1.6, the release
=====================

Release 1.6 was built once on the development build and once from a clean
clone. Both gave the same layouts, so the figures of the release come from
the development build's runs, which are the only ones that reached the top's
sign-off and the production test.

Run v1.6 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ECO_ARGS=--release
ATPG_THREADS=6 SHARDS=8 PSIM_JOBS=6 FAULT_JOBS=3`` from a clean clone of commit
5520df6, with an empty build folder and an empty ``HOME``. It rebuilt release
1.1 at both levels, ran both ECOs and wrote the views, and the tile's
sign-off, as a release run, gave::

    SIGNOFF PASS mcast_tile_eco: 31 passed; not applicable: macros, antenna, levels

with ``frozen`` 5/5 (no start cell moved), ``rebuilt`` 8/8, ``faults`` 12/12
and ``record`` 17/17. Both ``9_eco`` DEFs equal the development build's byte
for byte, and so does every committed view of both levels. The run was
stopped 68 minutes in, in its production test, to give the machine to the
top's whole sign-off on the development build within the session, so it made
neither the production test nor the top's sign-off.

Development build
-----------------

================ =================================================== =================================================
Run              Command                                             Result
================ =================================================== =================================================
dev-5            ``make tile-eco top-eco THREADS=8`` at 8869e67      both ECOs and views; ``9_eco`` DEFs equal run
                                                                     dev-4's
dev-tc2          ``make test-and-checks THREADS=4 ATPG_THREADS=6``   ``test-eco: passed``, ``checks-eco: passed``
dev-so-tile      ``make LEVEL=mcast_tile signoff-eco-level``         ``SIGNOFF PASS mcast_tile_eco: 30 passed``,
                 with ``--record``                                   figures into ``runs/signoff.csv``
dev-so-top-a     ``signoff run signoff/mcast_top_eco.toml --record`` 27 passed; ``power`` and ``ir`` stopped for want
                 on every check but ``rebuilt``, ``levels`` and      of the tile's report, which dev-so-tile was
                 ``faults``                                          writing
dev-so-top-b     the same on ``power``, ``ir``, ``rebuilt``,         ``power`` 4/4, ``ir`` 2/2, ``rebuilt`` 11/11
                                                                     and ``levels`` 1/1 passed; stopped in ``faults``,
                                                                     which dev-so-top-rel ran whole
                 ``levels`` and ``faults``
dev-so-top-rel   ``make LEVEL=mcast_top signoff-eco-level            ``SIGNOFF PASS mcast_top_eco: 33 passed``
                 SIGNOFF_ECO_ARGS=--release``
================ =================================================== =================================================

Figures
-------

========================================= ================= =================
Figure                                    Release 1.4       Release 1.6
========================================= ================= =================
Tile setup at SS, hold at FF (ps)         +29.6, +14.5      +30.1, +14.0
Top setup at SS, hold at FF (ps)          +38.3, +14.5      +38.4, +14.5
Flat setup at SS, hold at FF (ps, func)   +30.5, +15.0      +30.5, +15.0
``rst_n`` to the latest ready output      not bounded       822.0 ps
Tile cells added, removed by the ECO      1,338, 673        1,480, 698
Top cells added, removed by the ECO       170, 24           176, 27
Tile hold buffers of ``9_eco``            74                107
Exceptions, excepted endpoints (top)      13, 232           14, 312
Exceptions, excepted endpoints (tile)     1, 0              2, 6
Tile power, peak load window (mW)         4.754 whole run   5.825
Top power, peak load window (mW)          88.564 whole run  103.94
Stuck-at, transition test coverage        99.25%, 90.16%    99.25%, 90.07%
Patterns, test time                       10,658, 91.6 ms   10,973, 94.3 ms
========================================= ================= =================

The top's production test on the dev-tc2 netlists::

    atpg mcast_top: stuck-at test coverage 99.25% fault coverage 93.54% patterns 2326, transition test coverage 90.07% fault coverage 69.27% patterns 8647
    pattern-sim mcast_top: PASS patterns 21946 mismatches 0 masked 13240454 macro words deposited 33709056 (runs unknown random together)
    fault-sample mcast_top: PASS caught 150 of 150
    undetectable-check mcast_top: PASS confirmed 40 of 40
    stil: test time at 100 MHz shift: 10973 x (858 + capture cycles) + 72 setup + 858 final unload = 9445741 cycles, 94.302 ms

The own checks of dev-tc2 passed: scan shift through every chain (6 of 750
in the tile, 48 of 857 and 858 at the top), scan mode, BIST, the reset from
all unknown, the clock report (``u_tile_3`` at +44.5 ps against an allowance
of 45.5), the SLVT share (tile 8.9%, top 6.6%), the floorplan figures and
flat timing in every mode, with::

    flat_timing: ok rst_n to the ready outputs at most 821.96 ps (link_ready[15], limit 909 ps) in func at slow

The top's whole sign-off gave::

    SIGNOFF PASS mcast_top_eco: 33 passed; not applicable: antenna

with ``release: true``, ``frozen`` 5/5 (no start cell moved), ``rebuilt``
11/11, ``faults`` 23/23 and ``record`` 31/31. Its ``faults`` check took
2,877 s, most of it in ``flat_slow_cells``, whose flat timing at one thread
now also runs the report from ``rst_n`` to the ready outputs with the
clear arcs enabled.

Not done
--------

- No single run from a clean clone reached the top's sign-off and the
  production test. The development build's layouts and views equal run
  v1.6's, and its production test ran at the thread count of run v1.4.
- The top's figures of ``runs/signoff.csv`` were recorded by dev-so-top-a
  and, for ``power_mw``, by dev-so-top-pw (``--only power --record``), since
  dev-so-top-a's power check found no tile report.
