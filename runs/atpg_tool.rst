ATPG on the release 1.2 netlists
================================

The project's ATPG (``scripts/atpg``) reads the final netlists of release 1.2
with the kit's Liberty functions in place, traces every chain element against
its chain definition, holds the storage outside the chains at the test setup
constants and generates stuck-at and launch-off-capture transition patterns.
The top is read flat, with its eight tiles in (139,432 cells, 41,181 scan flops
in 48 chains, 282 lockup latches).

Run
---

``make atpg LEVEL=mcast_top`` on 6 threads, seed 1, on the top ``9_eco.v``
(sha256 68116e1139f9) with the tile ``9_eco.v`` (8c5ffad2754b), the chain
definitions of ``views_eco`` and the setup constants of the pattern
simulation (``build/psim/test_setup.tsv``, 93 held elements). The setup file
agrees value for value with our own zero-delay simulation of the setup
sequence (``make atpg-setup``), which we used before it arrived.

========== ================ ================ ========== ========== ===========
Model      Faults           Collapsed        Test cov.  Fault cov. Patterns
========== ================ ================ ========== ========== ===========
Stuck-at   1,193,734        941,605          95.43%     90.79%     6,598
Transition 1,193,734        970,554          84.72%     59.64%     14,925
========== ================ ================ ========== ========== ===========

The run took 1,233 s (20.5 min) on 6 threads and 2.1 GB. Stuck-at took
12 s of random patterns and 82 s of deterministic top-up for its 86,163
remaining faults. Transition took 23 s of random patterns and stopped its
top-up at its limit of 1,080 s after 98,432 of 170,265 targets.

=========== ========== ==========
Class       Stuck-at   Transition
=========== ========== ==========
DT          760,539    711,982
DC          323,204    0
UT          5,143      103,286
UB          675        42,918
UR          52,321     11,437
AX          38,640     42,629
AT          1,095      14
AA          0          612
SO          0          195,686
AB          12,117     61,980
ND          0          23,190
=========== ========== ==========

From ``coverage.rpt``::

    atpg mcast_top: stuck-at test coverage 95.43% fault coverage 90.79% patterns 6598,
    transition test coverage 84.72% fault coverage 59.64% patterns 14925

Stuck-at reaches its floor of 95% test coverage. Transition misses its
floor of 85% by 0.3 points. Its top-up stops at its time limit
(``ATPG_PODEM_SECONDS``, 1,080 s), and the 23,190 faults not targeted by then
are ND, while 61,980 more are AB at 100 backtracks. A trial with a 300 s limit
gave 78.2%, so the figure follows the time given. The limit keeps the whole
run near 20 minutes on 6 threads.

Classes
-------

* DC faults come from the structural trace: the serial path (scan inputs,
  buffers and inverters between elements, lockup latches, the ``QN`` that
  feeds the next element, the scan ports), ``SE`` and the ``scan_en`` tree
  stuck at the complement of their shift value, and the clock path of every
  scan element. DETAIL gives the chain and one of ``scan-path``,
  ``scan-enable``, ``shift-clock``.
* UT is a constant found by three-valued simulation with every pattern input
  unknown, under the setup constants and the held ports. UB is a site with
  no path to a captured flop (or, for stuck-at, a strobed output) that the
  constants leave sensitizable. UR is a complete PODEM search without a test
  and without an abort.
* When the search finds no test, it is repeated once with ``axi_phase`` free
  to be 1 in both frames (a test then makes the fault AA) and once with the
  X sources set free (AX). Only a fault that has no test in all three
  searches is UR.
* Most stuck-at UR faults sit on ECO cells whose two inputs share a net (for
  example ``AO32x1`` with ``A2`` and ``A3`` tied together), so one of the
  pins stuck at 1 cannot change the function. They are real redundancies.
* AX faults include the SRAM inputs, which observe nothing, and the SRAM
  outputs, which are unknown. AT faults sit in the TAP, which is held.

Weaknesses
----------

* The fault list of this run numbers each transition fault's detecting
  pattern within the transition set, not in the pattern file, where the
  transition patterns follow the 6,598 stuck-at ones. ``make atpg-sample``
  failed on it (25 transition faults with no failure in the pattern named).
  The writer is fixed and ``make atpg-tests`` now checks a transition
  prediction, but the top has not been run again since, so its
  ``faults.tsv`` must be regenerated (``make atpg LEVEL=mcast_top``, about
  21 minutes) before the pattern simulation reads it.
* Transition coverage is below its floor and is limited by run time, not by
  a proof. The faults not targeted are ND, never counted as undetectable.
* Deterministic cubes are filled at random and not compacted, so the pattern
  counts are high.
* ``scan_in`` is unknown during capture, so ``SE`` stuck at 1 on the first
  flop of a chain is AX.
* Transition faults on clock pins are UT, since the clock is low in both
  frames of the model.
* The hold check found no held flop in the ``clk`` domain that leaves its
  setup value in capture.
* The tile alone was run only before the last fixes (stuck-at 98.8%,
  transition 90.3% on a trial build); ``make atpg LEVEL=mcast_tile`` has not
  been run with the final code.
* The patterns were not run on the netlist bench in this record.

Checks
------

``make atpg-tests`` runs the small netlist in ``tests/cases/atpg`` (a
consensus term, a tie cell, a clock gate, a lockup latch and a two-flop
chain) and checks 20 expected classes, a stuck-at and a transition prediction and three bad
inputs. Each check was seen to fail: the class check on a deliberately wrong
expectation (kept as a test), the reader on an unknown cell, on a garbled
chain line and on a chain whose polarity disagrees with the netlist.
