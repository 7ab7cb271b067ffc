Back-to-back tile rate
======================

The set switch of the specification takes a tile's first group up to three
cycles before its set is released, so that back-to-back tiles of four groups
or more run at one group a cycle (specification, section Rate of
back-to-back tiles). Release 1.0 took *N* + 2 cycles a tile. We hold the RTL
to the cycle of every take and every flit of such tiles in
``+test=back_to_back``, and cover the hold, ``CTRL.ENABLE`` in the early
window, the mask sample and BIST against a claimed set in ``+test=switch``.

The rate run
------------

Each part of ``+test=back_to_back`` starts with both sets EMPTY, offers its
tiles with ``act_valid`` high in every cycle, and every core frees each flit
in the cycle it arrives, so only the hand-off can hold ingress back. The
parts are:

- nine dense tiles each of 1, 2, 3, 4, 16 and 64 groups;
- nine tiles each of 2, 4, 16 and 64 groups with packets of 10, 10, 14 and
  11 bytes, so that every tile ends in a tail flit;
- nine dense tiles of 16 groups, with the mask of every other set zero;
- nine tiles of 16 groups, all-zero and dense in turn;
- eleven tiles of 16, 4, 1, 1, 5, 1, 5, 4, 16, 3 and 2 groups, where shorter
  tiles follow longer ones, the 4-group tile ends in a tail flit, and the two
  1-group tiles after it leave both sets FULL with their first bitmap words
  held in one cycle.

The bench derives each tile's cycles from the rules of the rate table, from
the cycle that takes the part's first group. With *N* the groups and *k* the
packet that completes the first flit:

- first take: the cycle after the previous close, and from the third tile
  on not before max(*d*, *r* − 3) + 1 of the tile two before;
- close: first take + *N* − 1;
- first read *d*: close + 4, and not before the previous *r* + 1, or + 2
  after a tail flit;
- last read *r*: *d* + *N* − 1;
- first flit *d* + 8 + *k*, last flit *r* + 8, or *r* + 9 for a tail flit.

The reference model holds this closed form to its cycle model of the
hand-off over 230 parts, and its self-test also checks the rate table, the
tail-flit rates, the stop table and the wait of max(0, 4 − *N*\ :sub:`B`,
*N*\ :sub:`A` − *N*\ :sub:`B`) for unequal lengths. The run fails on any take
or flit off its cycle, on an ingress or port span off the derived one, on a
first flit more than 10 cycles after *d* where the first three packets hold
18 bytes, and on a drain longer than *N* + 10. For the uniform parts, tiles 2
to 7 are three round trips of each set and must take 3 × max(2\ *N*,
*N* + 4) cycles, or 3 × max(2\ *N* + 2, *N* + 4) with tail flits. The figures
are 6\ *N* over that window. The tag of every packet is checked on its
flits, as in every run.

A last part stalls every core. Sixteen dense tiles of 16 groups run while
every core frees no flit for 60 cycles from the first flit of tile 2, which
stalls the links once the 31-flit buffers are used up. Each tile's first flit
is compared with 12 + *k* cycles after its close, its time at full rate. Of
the tiles taken after the stall, every one from the seventh on must be on
time, which is ``FIFO_DEPTH`` − 6 switches of backlog drain, and the port
must take them back to back from the eighth on.

The switch run
--------------

- **Hold.** Tile 0 goes to a set that sends to cores 0 and 1, tile 1 to the
  other set and core 0 alone, and tile 2 is the next tile for the first set.
  Core 1 has a link of four credits, so a pause of its credits stops the root
  once its FIFO is full. Stops of 1 and 3 cycles are placed at 19 points and
  stops of 48 cycles at 6 points near the end of tile 0's reads. Where a stop
  lands in the last reads, the monitor in every run holds ``act_ready`` low
  in one unbroken stretch from the cycle in which tile 2's first packet
  reaches the packer input, after at most three groups, and the trial checks
  that there were exactly three, that the hold is no longer than the stop
  and that tile 2 closes right after it. Inside a long hold ``STATUS`` must
  read the first set DRAINING and the other FULL, and ``COUNTn`` the draining
  tile's 64 packets. The run fails unless holds of 1 cycle, 3 cycles and 24
  cycles or more each occur at least once.
- **ENABLE in the early window.** Six tiles, with ``CTRL.ENABLE`` cleared from
  6 cycles before to 13 cycles after they are queued, 80 trials: dense tiles
  of 1 and of 4 groups, a 16-group tile followed by 1-group tiles, and tiles
  of two 10-byte packets that end in a tail flit. Once the drain under way
  has finished, every tile is sent whole or waits whole in a FULL set, and
  the groups of an open tile are in a FILLING set of their own with
  ``COUNTn`` equal to them. Each kind must clear ``CTRL.ENABLE`` between
  three cycles before a drain start and that drain's last read at least once.
- **Mask sample.** A write to the mask of a cold tile's set lands at the edge
  that ends the tile's first read cycle, at the edge before or two before, or
  one after. The first drain must take the old mask in the first and last
  case and the new one otherwise.
- **BIST against a claim.** One to three groups of a new tile are taken
  around the cycle in which ``CTRL.ENABLE`` first reads 0, and a BIST start
  updates in the TAP from 5 cycles before to 4 after that cycle, 27 trials.
  Every request must be refused, and the groups must be in a FILLING set.

The set pipeline model's counterexamples each have a case among these: the
claim (ENABLE trials of 1-group tiles), the hold and ``act_ready`` low in it
(hold trials), state, tag and count at the first write (``STATUS`` and
``COUNTn`` in the long holds, tags of every packet), BIST with a claimed set
and against a group in the ``act_ready`` cycle (BIST trials), the early
bound of four reads and the release at the last read address (the rate and
mixed parts), and both sets FULL with their first words held (the mixed
part).

Runs
----

Each run is a Verilator build of the bench with one RTL, and all twelve
plusarg sets of ``designs/mcast_top.json``. The builds of the earlier RTL sit
under ``build/scratch``, with their RTL copied there and not committed.

================ ============================================ ======== ==============
Run              RTL                                          Bench    Result
================ ============================================ ======== ==============
bench-1.0        release 1.0, RTL frozen at 5661dfa           fad2fa5  10 of 12 pass
bench-eaf93ba    set switch, eaf93ba                          2ec1232  12 of 12 pass
bench-eb1fb59    set switch with the backlog cycle, eb1fb59   fad2fa5  12 of 12 pass
                 (``make bench``)
================ ============================================ ======== ==============

The bench of 2ec1232 has every check of fad2fa5 but the stall part and the
ENABLE trials with a long first tile or with tail flits.

=================================== ============== ============== ============
Part                                bench-1.0      bench-eb1fb59  Derived
                                    (span, figure) (span, figure) figure
=================================== ============== ============== ============
Dense, 1 group                      25, 33         21, 40         40.0
Dense, 2 groups                     34, 50         26, 66         66.7
Dense, 3 groups                     43, 60         31, 85         85.7
Dense, 4 groups                     52, 66         36, 100        100
Dense, 16 groups                    160, 88        144, 100       100
Dense, 64 groups                    592, 96        576, 100       100
Tail flits, 2 groups                34, 50         26, 66         66.7
Tail flits, 4 groups                52, 66         42, 80         80.0
Tail flits, 16 groups               160, 88        150, 94        94.1
Tail flits, 64 groups               592, 96        582, 98        98.5
Mask 0 in turn, 16 groups           160            144
All-zero and dense, 16 groups       160            144
Mixed lengths, 11 tiles             108            95
=================================== ============== ============== ============

Spans are ingress cycles of the whole part, and the figures are
``back_to_back_rate_N_pct`` and ``back_to_back_tail_rate_N_pct``. On
bench-eb1fb59 every span at the core ports equals the derived one, for
example 144 cycles for the nine dense 16-group tiles, nine times 16. Run
bench-eaf93ba gave the same spans and figures. Release 1.0 lost 4 cycles at
every other switch at every length, which the earlier version of this run,
with its figures over the whole part, gave as 36% at 1 group and 97% at 64.

In the stall part of bench-eb1fb59 the first flits of the sixteen tiles were
late by 0 0 0 0 32 32 32 6 5 4 3 2 1 0 0 0 cycles: 32 for the tiles caught in
the stall, then a backlog of six packets drained at one a switch. In the
switch run, holds of 1, 3 and at least 24 cycles came in 4, 4 and 2 trials,
the ENABLE clears fell in the early window in 15, 16, 4 and 18 of the 20
trials of each kind, and 14 of the 27 BIST requests came within five cycles
of the clear.

Before the bench took its final form, it failed ``+test=switch`` once on
eaf93ba on a bench fault, when the BIST trials started with the TAP in
Test-Logic-Reset and the first instruction scan was misaligned, and the
stall part once on eb1fb59, whose check of back-to-back takes came one tile
too early: the last idle cycle of the backlog drain delays the take of the
tile after it.

On release 1.0 (bench-1.0, ``+max_errors=100000``), ``+test=back_to_back``
fails at every part with 624 errors, on takes, flits, spans and the
three-round-trip window, and in the stall part every tile stays a cycle
late. ``+test=switch`` fails because no hold ever occurs (``act_ready`` waits
for an EMPTY set) and because the mask sample comes a cycle later than the
specification's, so that a write at the sample edge reaches the drain. The
run ends there on flits that never arrive, before its BIST trials. Its
ENABLE trials passed. The other ten runs pass. The first-flit and drain
bounds of the rate run also fail there, because they count from the first
read that the new rules derive, a cycle before release 1.0's.

Sign-off's bench, coverage and mutant checks passed at both levels on the
same RTL and bench (``signoff run signoff/mcast_top.toml --only
bench,coverage,mutants -j 3``, 8 min): 16 bench items, 100% of lines and
branches, 29 of 30 mutants and 19 of 20 in control logic at the top, with the
survivors listed in the record *Surviving mutants of release-2*. A second run with ``--only bench,goals`` judged the goals: the ten rate
goals and ``bench_drain_overhead_cycles`` passed, and ``die_area_um2``
failed for want of a layout in that run, as it must. The
tile's configuration does not run ``+test=back_to_back`` or
``+test=switch``.

Planted faults
--------------

Each fault is a changed copy of a set switch RTL under ``build/``, never
committed, run with ``+verilator+noassert`` so that only the bench's own
checks can catch it. The copies are of eaf93ba unless the row names
eb1fb59.

======================= ======================================= ===========================================
Fault                   Change                                  Caught by
======================= ======================================= ===========================================
One-cycle-late release  the ingress counts a set released only  ``back_to_back``: dense 4 groups, tile 2
(eaf93ba and eb1fb59)   once it reads EMPTY, not in the cycle   closed in cycle 12 of the part, expected 11;
                        of its last read                        ``switch``: holds of 2 and 4 cycles after
                                                                stops of 1 and 3
No tail idle            the reader issues in the cycle after    ``back_to_back``: tail flits, 2 groups,
                        the last read of a tail-flit tile       tile 3 taken in cycle 8, expected 9
Take before the drain   a FULL set opens for the next tile's    ``switch``: ENABLE cleared at cycle 24096,
                        first group whatever its claim          1 group of a new tile waits for set 1, which
                                                                holds a tile that cannot drain (tail-flit
                                                                trials); ``back_to_back``: tail flits, 2
                                                                groups, tile 3 taken a cycle early; the
                                                                monitor in ``random`` seed 2: act_ready low
                                                                in mid-tile
Mask sampled late       the drain mask is taken one edge after  ``switch``: flits to the new mask's cores
                        the first value read                    from a write at the sample edge
Tag at the close        a set takes its next tag when the tile  every run: the last flits of a draining
                        before it closes, not at the first      tile carry the next tile's tag (tag 2 for
                        packer write                            0 in the first part)
Root bubble             the root waits a cycle after each       ``back_to_back``: dense 1 group, tile 1
                        tile's last packet                      first flit in cycle 14, expected 13, with
                                                                the ingress on time; ``latency``: no-bubble
                                                                check
act_ready in the hold   act_ready ignores the hold              ``switch``, ``random``, ``slow``, ``tap``:
                                                                groups lost, flits off the model
No hold                 a first packet passes into a set that   ``switch`` and six other runs: the last
                        still drains                            flits of a draining tile carry the next
                                                                tag
======================= ======================================= ===========================================

The planted one-cycle-late release is the release-1.0 fault carried over:
release 1.0 dropped the term that counts a set as EMPTY from the edge at
which its drain issues the last read, and the set switch RTL has the same
term in its release of a set. As the reference model predicts, it costs
nothing below four groups, where the next tile waits for the drain start.
The root bubble shows the port check at work: the ingress keeps its
schedule, and only the flits come late.

The reference model's self-test was seen to fail on two copies, one with
three reads left for the early take (4 of 25 checks fail) and one without
the tail cycle (2 of 25).

Open
----

- The bench sees the reader only through the ports. A hold that ends later
  than the set's last read is caught where it makes the ingress longer than
  derived, not in the hold trials, where the root is stopped on purpose, and
  the monitor in the other runs allows a hold of any length.
- The hold trials find the last reads by sweeping the stop against the flits
  of core 0, so how many trials give a hold depends on the RTL's skid buffer.
  The run fails if any of the three kinds is missing.
- The reference model's cycle model leaves out the root credits, and with
  them the backlog cycle. The stall part holds the RTL to the specification's
  bound of ``FIFO_DEPTH`` − 6 switches, not to a cycle-exact model.
