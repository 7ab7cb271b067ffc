Tile sign-off, run tile-2
=========================

We ran ``signoff run signoff/mcast_tile.toml --out build/signoff_tile_full``
on the layout of run tile-2 (commit 5ee60f5, with the tile's views written by
``make views``). It took 8.1 minutes and 3.0 GB at most, and ended in
SIGNOFF FAIL. Every layout, timing and logic check passed; the failures are
those of the top's testbench, in which the tile is tested where it stands, and
the missing row of the sign-off record.

Results
-------

============ ======== =====================================================
Group        Verdict  Figures or cause
============ ======== =====================================================
slack        PASS     setup +17.1 ps at SS in func and capture, +4.72 ns in
                      shift; hold +10.5 ps at FF, +30.8 ps at SS
clocks       PASS     latency 239 ps (SS), 164 ps (TT), 123 ps (FF); skew
                      16.8 ps; port skew 7.3 ps; clock slew 31.0 ps
sdc          PASS     29 items, in all three modes
constrained  PASS     26 items
exceptions   PASS     one exception (the case analysis on ``scan_en``)
electrical   PASS     19 items
crossings    PASS     no crossing
equiv, rtl   PASS     final netlist against synthesis and against the RTL
structure    PASS     29 lockup latches, as listed
placement    PASS     utilization 53.3% (2,466 of 4,666 um²)
routing      PASS     0 router violations, 94,801 um of wire, M2 to M6
drc, lvs     PASS     0 violations (18,895 markers of the classes a stock block shows)
power        PASS     4.19 mW in the workload (clock 0.58 mW)
ir           PASS     0.25% (1.73 mV), against the tile's 0.5%
bench        FAIL     ``test=slow`` and ``test=limits`` fail on the RTL
coverage     ERROR    needs the bench to pass
mutants      ERROR    needs the bench to pass
gatesim      FAIL     every run: ``AXI ready not low in reset``
record       ERROR    ``runs/signoff.csv`` has no row for ``mcast_tile``
============ ======== =====================================================

Lines from the report::

    FAIL  bench        11 of 13 items passed, 274 s
            fail run/test=slow: BENCH FAIL 15 errors in test slow, after: ERROR cycle 2788:
            STALL[0] rose by 0 while core 0 held its flits
            fail run/test=limits: BENCH FAIL 3 errors in test limits, after: ERROR cycle 24836:
            set 1 never reached state 2: STATUS 00000030
    FAIL  gatesim      0 of 20 items passed, 365 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 2 errors
            in test workload, after: ERROR cycle 1: AXI ready not low in reset
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mcast_tile: run once with --record, and commit it
    SIGNOFF FAIL mcast_tile (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, record

Causes of the misses
--------------------

* The two bench runs fail on the RTL alone, in the top's stall counter and in
  the set states of the limits test. Neither touches the tile's netlist.
* Every gate-level run fails on the top's AXI ready outputs in the first
  cycles of reset, which come from the top's RTL in these runs. The tile's
  netlist is the only gate-level part, so the cause lies in the top's reset of
  its AXI registers from a random start, or in how soon the bench looks.
* The sign-off record needs a run with ``--record`` and its row committed.

What was not run here
---------------------

A scan shift through every chain and a four-state reset simulation of the
tile's netlist were not run in this record. The Vt mix was counted on the final
netlist with our own script: 0.6% SLVT, 2.2% LVT, 97.2% RVT of 11,746 cells.
