First full rebuild from a clean checkout
========================================

Run release-1 is the first ``make signoff THREADS=8`` from a clean clone of
commit 0755d1e, with an empty build folder. It built the tile to GDS and its
views, ran the tile's whole sign-off, built the top to GDS against those views,
ran the top's whole sign-off, and then the project's own checks
(``checks-sim``, ``checks-fig``). Every step ran to its end. The make target
failed, as it must when any step fails. The layout flow took a few minutes a
level; the two sign-off runs took 14 and 40 minutes, most of the top's in DRC
and mutants.

Results
-------

=================== ============================= =============================
Step                Result                        Cause
=================== ============================= =============================
tile sign-off       FAIL, gatesim 0 of 20         every run from all ones
                                                  stopped on the top's
                                                  ``no_store_in_bist``
                                                  assertion at 1 ns
top sign-off        FAIL, equiv 5 of 6, rtl 4 of  the 48 tile scan inputs,
                    6                             which the layout feeds
                                                  through lockup latches
top sign-off        FAIL, electrical 24 of 25     2,496 link ports with no
                                                  top-level buffer
top sign-off        FAIL, ir 1 of 2               VDD 2.09% against 1.9% at
                                                  ``clkbuf_0__2782_``
                                                  (323.3, 75.9)
top sign-off        FAIL, levels                  the tile's run had failed
checks-sim          pass                          reset from unknown (a, b, c
                                                  at RTL, synthesis and final),
                                                  scan shift, BIST through the
                                                  TAP (13 runs)
checks-fig          FAIL                          flat hold at FF −3.44 ps on
                                                  ``link_credit`` in func,
                                                  capture and BIST
=================== ============================= =============================

Everything else passed at both levels, slack included (tile 45 items, top 84).
The sign-off figures of both runs are in ``runs/signoff.csv`` of that clone
and were not kept, since the next full run replaced them.

Fixes
-----

- gatesim: the bench held both resets low from time 0. A simulator clears an
  asynchronous-reset flop only on the reset's edge, so in a run from all ones
  the top's RTL around the tile netlist stayed set until the first clock edge,
  where the assertion sampled it. Both resets now fall 0.5 ns after time 0
  (commit 9574d72). The tile's gatesim then passed 20 of 20 on its own
  (``--only gatesim``). No RTL changed.
- equiv and rtl: with ``scan_en`` at 0 a tile does not read its scan inputs,
  so the functional comparison holds ``u_tile_*/scan_in*`` at 0 as well
  (commit 0164317). Both checks then passed 6 of 6 (``--only equiv,rtl``).
- electrical: a band of four rows between the tiles and the north edge now
  holds a fixed BUFx2 for every link port (run top_port_buffers). The same
  buffers lift the flat hold on ``link_credit`` to +3.49 ps.
- ir: the M8 and M9 pairs moved from 12.5 to 6.25 um, with feed points on
  both straps of a rail under each pad (commit 68bf7fb). The grid analysis
  of the routed top with the real feed points read 0.92% before and 0.46%
  after, without the workload's activity.

The next full run, release-2, takes all four fixes.
