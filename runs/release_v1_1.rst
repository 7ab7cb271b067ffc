Run v1.1, the release
=====================

Run v1.1 is a ``make signoff THREADS=8 SIGNOFF_JOBS=6`` from a clean clone of
commit 7f1a5f0, with an empty build folder and an empty ``HOME``. It ended
after 84 min 42 s with exit status 0. It rebuilt both levels from the RTL
through synthesis, layout and the ECO stage, wrote the hand-off views, ran a
whole sign-off of each level without ``--record``, so that ``record``
compared every figure with ``runs/signoff.csv``, and then the project's own
checks on the ECO stage's netlists.

========================== ============================================================
Step                       Result
========================== ============================================================
Tile layout and ECO        10 hold buffers, 6 chains cut to none for setup, 0 cells
                           resized, 20 nets routed again
Tile sign-off              ``SIGNOFF PASS mcast_tile: 30 passed``, ``record`` 17 of 17
Top layout and ECO         102 hold buffers on 77 endpoints, one port buffer
                           (``trst_n``), 0 cells resized, 181 nets routed again
Top sign-off               ``SIGNOFF PASS mcast_top: 32 passed``, ``record`` 28 of 28,
                           ``goals`` 12 of 12
``make checks-sim``        pass: reset from unknown, scan shift, scan mode, BIST
``make checks-fig``        pass: SLVT share, floorplan figures, clock report, flat timing
========================== ============================================================

The top's 12 goals are the die area, the drain overhead and the ten rate
goals of the set switch, which the bench's ``back_to_back`` run meets::

    PASS  goals        12 of 12 items passed, 0 s
    figures: ... bench_back_to_back_rate_1_pct=40 bench_back_to_back_rate_2_pct=66
      bench_back_to_back_rate_3_pct=85 bench_back_to_back_rate_4_pct=100
      bench_back_to_back_rate_16_pct=100 bench_back_to_back_rate_64_pct=100
      bench_back_to_back_tail_rate_2_pct=66 bench_back_to_back_tail_rate_4_pct=80
      bench_back_to_back_tail_rate_16_pct=94 bench_back_to_back_tail_rate_64_pct=98 ...
    SIGNOFF PASS mcast_top: 32 passed; not applicable: frozen, antenna

The views that run v1.1 wrote equal the committed ones (``rebuilt``, 9 of 9
at the top), so the views of commits 7d3b42c and b603573 are the release's.

Release runs
------------

On run v1.1's build, each level was then judged once more with
``--release``, the tile first, since the top's ``levels`` check needs a run
of the tile that judged its GDS. Each run had its own ``--out`` folder.

=============================================== ==================================
Run                                             Verdict
=============================================== ==================================
``signoff run mcast_tile --release -j 4``       ``SIGNOFF PASS mcast_tile: 30 passed``
``signoff run mcast_top --release -j 6``        ``SIGNOFF PASS mcast_top: 32 passed``
``make handoff-readback``                       pass: GDS pins of both levels, top
                                                timing from the views in every mode
=============================================== ==================================

The read-back timed the top's netlist, SPEF and mode SDCs from the views
with the tile's Liberty and LEF, and gave setup +37.7 ps and hold +26.8 ps at
SS in func, and hold +15.0 ps at FF in every mode. The release runs took
15 min (tile) and 44 min (top, ``drc`` 31 min of it), the top's ending::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       15 of 15 items passed, 793 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mcast_top: 32 passed; not applicable: frozen, antenna

Figures
-------

Times in ps, sign-off's figures of run v1.1 unless a row says otherwise.
Paths through the SRAMs, power and IR drop rest on typical-only SRAM views
and are estimates.

=============================== ================== ==================== ==================
Figure                          mcast_tile         mcast_top            Release 1.0 (run
                                                                        v1.0), tile / top
=============================== ================== ==================== ==================
Die                             67.23 x 67.23 um   585.36 x 173.34 um   same
Cells placed                    11,725             40,160               11,731 / 37,172
Synthesized cells               9,665              18,645               
Routed utilization              57.6%              9.4% own logic       57.7% / 8.7%
                                                   (``check-layout-
                                                   final``)
Setup at SS                     +22.0              +38.7                +3.9 / 0.0
                                                                        (latches)
Hold at FF                      +13.4              +14.5                +13.8 / +13.7
Hold at SS                      +37.6              +26.7                +37.6 / +35.0
Shift setup at SS               +4,709             +620.8               +4,709 / +626
Clock latency, skew at SS       237.0, 17.1        421.5, 56.4          237.0, 17.1 /
                                                                        475.7, 61.1
Power                           4.27 mW            84.67 mW (tiles      4.27 / 83.1 mW
                                                   34.2, SRAMs 26.8,
                                                   top cells 23.7)
Static IR drop                  0.22%              0.93% VDD, 0.88% VSS 0.22% / 0.90%
SLVT share (``vt-share``)       2.0%               6.6%                 2.0% / 5.3%
Mutants (all, control)          100%, 95%          96.7%, 95%           100%, 95% /
                                                                        96.7%, 100%
Coverage, lines and branches    100%, 100%         100%, 100%           same
DRC violations                  0                  0                    0 / 0
=============================== ================== ==================== ==================

The top's largest port skew is 19.4 ps against 45.5. In the clock report
the top's own flops have a mean arrival of 420.3 ps at SS with 45.7 ps
between the earliest and the latest, and the tile's 240.1 ps. The top's own
cells and their area grew with the set switch, the backlog flags and the
``scan_en`` gates, from 37,172 to 40,160 placed cells. The top's control
mutants fell from 100% to 95% with the reader's survivor at
``mcast_reader.sv:303``, which the bench record of survivors lists.

The own checks on run v1.1's final netlists:

- reset from all unknown: cases a and c of the tile and a, b and c of the
  top pass on the RTL, the synthesized netlist and the ECO netlist;
- scan shift: ``SCAN mcast_tile PASS`` (6 chains of 750 flops) and
  ``SCAN mcast_top PASS`` (48 chains of 857 to 858 flops with their tile
  segments, 41,181 in all);
- scan mode: ``SCAN_MODE mcast_top PASS``;
- BIST through the TAP, 13 runs pass: the clean run and, for each of the six
  macros, a run with a cell stuck at 1 and one with a cell stuck at 0, each
  dropping that macro's flag only::

      u_set1_bitmap    BIST mcast_top PASS
      BIST_STATUS 01011111 at cycle 3573 after 3 reads: refused 0 done 1 pass 011111

- flat timing passes in every mode: func setup +37.66 at SS, hold +37.87 at
  SS and +14.85 at FF, with the worst paths across a tile boundary at +91.45
  (setup, SS) and +35.89 (hold, FF);
- tile flops arrive +7.4 to +42.8 ps from the top's mean at SS, against the
  allowance of 45.5 (``u_tile_3`` at +42.8);
- channels between tiles 6.354 to 6.498 um.

ECO stage
---------

Sign-off's timing checks on run v1.1's ``6_final`` databases, before the ECO
stage, are in the ECO stage record, section Run v1.1. The stage gives no
setup away at either level, and it mends the top's three hold misses at TT
and FF (-14.3 ps at FF before) and its ``trst_n`` port buffer.

Not checked
-----------

- ``make check-layout-final LEVEL=mcast_top`` on run v1.1's build fails as
  expected on the top's utilization, 9.4% (5,392 of 57,353 um2) against the
  planned 45% to 56%, which ``signoff/pending`` holds as ``top_utilization``.

- Capture is not simulated, and the change of ``scan_en`` from shift to
  capture is not timed.
- ``u_tile_3``'s flops sit 42.8 ps after the top's at SS, 2.7 ps inside the
  allowance. No run has moved it.
