Back-to-back tile rate
======================

Short tiles back to back run below one group a cycle, because the set hand-off
between the packer and the reader holds ingress for a few cycles at some set
switches (design review, finding 10). ``+test=short`` measures this at the
core ports over eight tiles. The ``+test=back_to_back`` run measures it where
it arises, at the ingress, and fails when the rate falls below the one the
specification states.

The run
-------

The run has four parts, one for each tile length of 1, 2, 16 and 64 groups.
Each part starts with both sets EMPTY and offers nine tiles of full-density
groups with ``act_valid`` high in every cycle. Both masks are 0xFFFF, and every
core frees each flit in the cycle it arrives, so only the hand-off can hold
ingress back. The flits of every tile are checked against the bench's model as
in every other run, and ``check_tile_timing`` checks each drain.

- The span is counted from the edge that takes the part's first group to the
  edge that takes its last, both included. The rate is the part's groups over
  its span.
- A part of *K* tiles of *N* groups passes when its span is at most
  *K* x *N* + (*K* - 1) x *L*, where *L* is ``SWITCH_LOSS_CYCLES``. From
  ``FULL_RATE_GROUPS`` up, *L* is 0.
- Both values are set in one place, the BACK-TO-BACK RATE constants at the top
  of ``tb/mcast_tb.sv``. They are *L* = 2 and ``FULL_RATE_GROUPS`` = 513, so
  no tile length is held to full rate.
- The run also prints the cycles lost at each switch, taken from the edges
  that take two closing groups, less *N*. Each tile's groups are taken on
  consecutive edges, which the bench's ``act_ready`` check holds.

*L* = 2 is taken from the specification's figures. Its 97% at 64 groups is
64 / 66, a loss of 2 cycles a switch, and the design review gives 89% at 16
groups, which is 16 / 18. The 91% at 16 groups that the specification and
``+test=short`` give is a figure of eight tiles, seven switches, of which the
first loses nothing (see below). Nine tiles give eight switches, so that the
alternating loss counts in whole pairs.

Figures
-------

``make bench THREADS=1`` on commit 5c2719d, RTL unchanged from the RTL freeze
(5661dfa). All eleven runs passed, ``+test=short`` with its figures of 97 and
91 as before.

====== ======= ====== ======= ========== ===================== ===============
Length Groups  Span   Allowed Rate       Loss at each switch   Figure
====== ======= ====== ======= ========== ===================== ===============
1      9       25     25      36.0%      0 4 1 3 1 3 1 3       ``back_to_back_rate_1_pct`` 36
2      18      34     34      52.9%      0 4 0 4 0 4 0 4       ``back_to_back_rate_2_pct`` 52
16     144     160    160     90.0%      0 4 0 4 0 4 0 4       ``back_to_back_rate_16_pct`` 90
64     576     592    592     97.3%      0 4 0 4 0 4 0 4       ``back_to_back_rate_64_pct`` 97
====== ======= ====== ======= ========== ===================== ===============

The RTL loses nothing at every other switch and 4 cycles at the next, 2 cycles
a switch on average, at every tile length. Every part therefore ends exactly at
its bound. A first version of the run with eight tiles, not committed, gave
spans of 21, 28, 140 and 524 cycles for the same lengths (seven switches,
12 cycles lost at 2, 16 and 64 groups), which are 91% at 16 groups and 97% at
64, as the specification quotes. Over a long run the rate at 16 groups is
16 / 18, 88.9%.

The sign-off command's bench and coverage checks, on the same commit, built
the bench themselves and passed all eleven runs::

    signoff run signoff/mcast_top.toml --only bench,coverage -j 2 --out build/so_bench
    PASS  bench        15 of 15 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 112 s
    figures: ... bench_back_to_back_rate_1_pct=36 bench_back_to_back_rate_2_pct=52 bench_back_to_back_rate_16_pct=90 bench_back_to_back_rate_64_pct=97
    SIGNOFF PARTIAL mcast_top (not signed off): 2 passed; not run: lock, design, mutants, ...

The mutant check was not run.

The planted failure
-------------------

A copy of ``rtl/mcast_ingress.sv`` under ``build/planted_empty/`` drops the
term that counts a set as EMPTY from the edge at which its drain issues the
last read. Ingress then sees the set EMPTY one cycle later, which adds a
stall cycle at each switch where ingress waits for a set. The copy is not
committed.

.. code-block:: sh

   make bench TB_REPLACE=build/planted_empty/mcast_ingress.sv TB_BUILD=build/planted_empty/tb THREADS=1

``+test=back_to_back`` failed at every length, and the ten other runs passed::

    - cycles lost at each switch: 0 5 0 5 0 5 0 5
    ERROR cycle 462: back-to-back tiles of 16 groups: 144 groups in 164 cycles, at most 160 allowed
    BENCH FAIL 4 errors in test back_to_back

====== =============== ================ ======================
Length Span, RTL       Span, planted    Loss at each switch
====== =============== ================ ======================
1      25              29               0 5 1 4 1 4 1 4
2      34              38               0 5 0 5 0 5 0 5
16     160             164              0 5 0 5 0 5 0 5
64     592             596              0 5 0 5 0 5 0 5
====== =============== ================ ======================

On the same copy ``+test=short`` printed 89% at 16 groups, against 91%, and
passed, because it asserts no rate.

Open
----

- The bound follows the specification's figures. When the specification states
  a loss at each switch and the smallest tile at full rate, the two constants
  are set to those values. With a loss below 2 cycles, or full rate, the
  current RTL fails this run.
- The run does not compare ``act_ready`` with the set states, so a ready that
  rises early is caught only through the stream check.
