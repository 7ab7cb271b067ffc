Third full rebuild from a clean checkout
========================================

Run release-3 is ``make signoff THREADS=8`` from a clean clone of commit
ec660ce, which adds to release-2 the macros' Liberty in the views writer
(commit fdc0839) and documents only. It shows that the full rebuild repeats and
that the top's views now keep the paths through its tiles and SRAMs.

- Both whole sign-off runs end in ``SIGNOFF PASS`` again (tile 26 checks, top
  29 checks, ``levels`` and ``goals`` included).
- Every figure that the two runs wrote to ``runs/signoff.csv`` equals
  release-2's, at the same thread count.
- The top's Liberty views grew from 1.6 MB to 6.2 to 6.5 MB a corner, and the
  log of each corner no longer reports the SRAM cells as not found.
- ``make checks-sim`` and ``make checks-fig`` passed with the same figures as
  in release-2 (flat hold at FF +3.16 ps on ``link_credit``, SLVT 0.6% and
  6.7%, channels 6.49 um). The whole make target ended without a failed step.

The scan mode check and the bench's new short-run check came after ec660ce
and are not part of this run. They ran on their own (``runs/checks_scan_mode.rst``,
``runs/bench_survivors.rst``) and in CI.
