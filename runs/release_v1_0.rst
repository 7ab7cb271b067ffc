Run v1.0, the release
=====================

Run v1.0 is a ``make signoff THREADS=8 SIGNOFF_JOBS=5`` from a clean clone of
commit 36dd9d8, started at 23:24 and ended after 94 min 42 s. It rebuilt both
levels from the RTL through synthesis, layout and the ECO stage, wrote the
hand-off views, ran a whole sign-off of each level with ``--record``, and then
the project's own checks (``make checks-sim checks-fig``) on the ECO stage's
netlists.

========================== ============================================================
Step                       Result
========================== ============================================================
Tile layout and ECO        16 hold buffers, 0 cells resized, 32 nets routed again
Tile sign-off              ``SIGNOFF PASS mcast_tile: 29 passed``
Top layout and ECO         163 hold buffers, 0 cells resized, 289 nets routed again
Top sign-off               ``SIGNOFF FAIL mcast_top: 30 passed; failed: levels``
``make checks-sim``        pass: reset from unknown, scan shift, scan mode, BIST
``make checks-fig``        pass: SLVT share, floorplan figures, clock report, flat timing
========================== ============================================================

The top's one failure read::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mcast_tile: no run of its own has judged this GDS

The top's ``[[macro]]`` named the hand-off copy of the tile's GDS, which
``make handoff`` writes with its time stamps cleared, while the tile's own run
judges the ECO stage's GDS. The two hold the same geometry. Commit 17efa68
names the judged file. Because the top's power counts each tile with its own
run's power only when ``levels`` passes, run v1.0 read 49.0 mW for the top,
without the tiles.

Sign-off after the fix
----------------------

The top was then judged again by whole sign-off runs at commit 17efa68, in a
clone whose build had been made by the same flow at eight threads from
commit aa5c72f (the layout inputs of 36dd9d8 are the same, and its views equal
the committed ones, which run v1.0's ``rebuilt`` check also found):

============================================== ==================================
Run                                            Verdict
============================================== ==================================
``signoff run mcast_tile --release`` (36dd9d8) ``SIGNOFF PASS mcast_tile: 30 passed``
``signoff run mcast_top --record`` (17efa68)   ``SIGNOFF PASS mcast_top: 31 passed``
``signoff run mcast_top --release`` (17efa68)  ``SIGNOFF PASS mcast_top: 32 passed``
============================================== ==================================

``--release`` refuses a run that writes the record, so the top's record was
written first, in a run of its own. ``runs/signoff.csv`` holds the tile's
figures from run v1.0 and the top's from that record run.

Run v1.0b
---------

A second ``make signoff THREADS=8 SIGNOFF_JOBS=6`` from a clean clone of
17efa68 (run v1.0b, 85 min 3 s) then passed every step: ``SIGNOFF PASS
mcast_tile: 29 passed`` and ``SIGNOFF PASS mcast_top: 31 passed``, and
``make checks-sim checks-fig`` passed. The ``runs/signoff.csv`` it recorded
equals the committed one, so every figure below holds for it too.

Figures
-------

Times in ps. SRAM paths, power and IR drop rest on typical-only SRAM views and
are estimates.

=============================== ================ ================
Figure                          mcast_tile       mcast_top
=============================== ================ ================
Die                             67.23 x 67.23 um 585.36 x 173.34 um
Die area, goal                  4,520 (4,600)    101,466 (103,000)
Cells placed                    11,731           37,172
Routed utilization              57.7%            8.6% own logic
Setup at SS                     +3.9             0.0 (latches borrow)
Hold at FF                      +13.8            +13.7
Hold at SS                      +37.6            +35.0
Shift setup at SS               +4,709           +626
Clock latency, skew at SS       237.0, 17.1      475.7, 61.1
Power                           4.27 mW          83.1 mW
Static IR drop                  0.22%            0.90% VDD, 0.87% VSS
SLVT share                      2.0%             5.3%
Mutants (all, control)          100%, 95%        96.7%, 100%
Coverage, lines and branches    100%, 100%       100%, 100%
DRC violations                  0                0
=============================== ================ ================

The own checks on run v1.0's final netlists:

- reset from all unknown: cases a and c of the tile and a, b and c of the top
  pass on the RTL, the synthesized netlist and the ECO netlist;
- scan shift: ``SCAN mcast_tile PASS`` (6 chains of 750 flops) and
  ``SCAN mcast_top PASS`` (48 chains, 29 of 854 and 19 of 855 flops with
  their tile segments);
- scan mode: ``SCAN_MODE mcast_top PASS``, test mode and the synchronized
  reset hold through a zeros and ones shift of all 48 chains;
- BIST through the TAP, 13 runs pass, each macro's fault dropping its own
  flag only, for example::

      clean            BIST mcast_top PASS
      BIST_STATUS 01111111 at cycle 3573 after 3 reads: refused 0 done 1 pass 111111
      u_set1_bitmap    BIST mcast_top PASS
      BIST_STATUS 01011111 at cycle 3573 after 3 reads: refused 0 done 1 pass 011111

- flat timing passes in every mode: func setup 0.00 (latches), hold +36.35 at
  SS and +14.85 at FF, and the worst hold across a tile boundary +37.93 at FF;
- tile flops arrive +14.5 to +29.2 ps from the top's mean at SS, against the
  allowance of 45.5;
- SLVT 2.0% in the tile and 5.3% at the top; the tile's placed scan netlist,
  grown by 4.8%, fills 57.3% of its core.

Not checked
-----------

- Capture is not simulated, and the change of ``scan_en`` from shift to
  capture is not timed.
- The ECO stage has no setup query of its own. In the tile it took the worst
  setup slack from +21.0 to +3.9 ps (its own report, ``7_eco.rpt``) to raise
  sixteen hold endpoints above 15 ps at FF.
