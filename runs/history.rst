Release history
===============

This record keeps the status notes of past releases, the full text of the
open and closed items as they stood at release 1.2, and the rules of the RTL
freeze. The README keeps the current state in brief.

Release 1.4
-----------

Release 1.4 was the design for chip integration. It is release 1.2's layout,
unchanged, with the production test of release 1.3 completed: memory
patterns that write the six SRAMs, read them back and capture the read data,
so that the reader's datapath and the SRAM input logic are tested, and the
undetected faults classed by the constraint behind them (record Production
test of release 1.4). Its figures come from run v1.4, a ``make signoff``
with ``--release`` from a clean clone of commit 03b2d65, which gives
``SIGNOFF PASS`` for ``mcast_tile_eco`` and ``mcast_top_eco`` as release
runs, passes the production test and the project's own checks, and rebuilds
both ECO layouts equal to release 1.2's (record Run v1.4, the release).

Power recovery planned as release 1.5
-------------------------------------

A power stage on release 1.4's routed databases took the tile from 4.754 to
4.697 mW and the top from 88.564 to 85.556 mW, against goals of 4.51 and
85.45 mW. The tile's goal was missed after three attempts, because its
registers and clock tree stay, so release 1.5 was not made and release 1.4
stays the signed-off release (record Power of release 1.5).

Release 1.3
-----------

Release 1.3 was the design for chip integration. It is release 1.2's layout,
unchanged, with production test: the test protocol, stuck-at and
launch-off-capture patterns from the project's own ATPG on the flat top,
every pattern simulated on the final netlists through the TAP and the chains,
samples of the fault classes checked apart, the STIL, and ``scan_en`` timed
at the top (record Production test of release 1.3). Its figures come from
run v1.3, a ``make signoff`` with ``--release`` from a clean clone of commit
f7433ed, which gives ``SIGNOFF PASS`` for ``mcast_tile_eco`` and
``mcast_top_eco`` as release runs, passes the production test and the
project's own checks, and rebuilds both ECO layouts equal to release 1.2's
(record Run v1.3, the release). The commits after f7433ed change documents,
run records and the fault self-test's folder only.

Its undetected faults are listed by class and cause in the record Production
test of release 1.3.

Release 1.2
-----------

Release 1.2 is the design for chip integration. It is release 1.1's layout
with a functional ECO at both levels: the aligner takes a packet that
completes no flit beside a tail flit, and the reader idles after a
tail-marked tile only when the next tile's first packet is dense or the tile
is one group, so that tail-ending tiles of four groups or more also run at
one packet a cycle. The RTL and bench changes are patches in ``eco/``, and
the ECO places new cells beside the logic that they join, keeps every start
cell in place and routes only the changed nets (record Functional ECO of
release 1.2). Its figures come from run v1.2b, a ``make signoff`` at eight
threads from a clean clone of commit 121f4a6, which rebuilds release 1.1,
applies both ECOs and gives ``SIGNOFF PASS`` for ``mcast_tile_eco`` and
``mcast_top_eco`` with their goals, ``frozen`` (no start cell moved) and the
recorded figures met, and passes the project's own checks on the ECO
netlists (records Runs v1.2 and v1.2b, the release). The commits after
121f4a6 change documents and run records only. Run v1.2, from commit
d67e49b, gave the same verdicts and sign-off figures, but its hold stage
moved one start cell, which commit 4143f5d stops.

Release 1.1, at commit 7f1a5f0, is the previous release. ``rtl/``, ``tb/``
and its scripts still build it, and ``make signoff-1.1`` signs it off with
``signoff/mcast_tile.toml`` and ``signoff/mcast_top.toml``.

The SRAMs have typical-only timing and power views, so the paths through
them, the power and the IR drop are estimates. Three targets of the
requirements stay open below, each in ``signoff/pending`` with its figure
and cause.

Release 1.1's figures (run v1.1) are in the record Run v1.1, the release. Its
tail-ending tiles of 4, 16 and 64 groups ran at 80%, 94% and 98%, with setup
at SS of +22.0 in the tile and +38.7 at the top.

Open items at release 1.2
-------------------------

- The top is 3.38:1, not about 5:1. Upright macros under a row of 67.23 um
  tiles cannot reach 5:1, which would need a tile side of at least 131.8 um
  or 46.7 um channels. Turned into one row, the SRAMs have no pin access,
  because their pins are 24 nm M4 squares inside an M4 obstruction over the
  whole macro (specification, section Floorplan and clocking).
- The top's own cells fill 9.4% of its placeable area, not 52%, because the
  tile row and the upright SRAM column set the outline.
  ``make check-layout-final LEVEL=mcast_top`` fails on it.
- One packet a cycle holds for back-to-back tiles of four groups or more,
  tail-ending ones included when the next tile's first packet is sparse.
  Tiles of 1 to 3 groups run at 2\ *N* / max(2\ *N*, *N* + 4), because a
  set's round trip of *N* + 4 cycles is longer than the other set's drain.
  After a tail flit a dense first packet or a one-group tile still waits a
  cycle, because it completes a flit and the link carries one flit a cycle,
  so tail-ending tiles that alternate with dense-first tiles run at
  2\ *N* / max(2\ *N* + 1, *N* + 4). A tile of *N*\ :sub:`B`
  groups after one of *N*\ :sub:`A` > *N*\ :sub:`B` groups costs
  *N*\ :sub:`A` − *N*\ :sub:`B` cycles, since each set holds one tile, and
  after a core stall each switch loses one more cycle until the FIFO backlog
  is drained (specification, section Rate of back-to-back tiles).
- The SRAM views are typical only, so every figure through an SRAM (paths,
  power, IR drop) is an estimate.
- Three mutants survive: the reset term of the tile's input clock gate
  (``mcast_tile_input.sv:40``), bit 3 of the tile's ready counter
  (``mcast_tile.sv:65``) and the reader's head valid held at 1 after packet 1
  of the handed word (``mcast_reader.sv:303``, line 304 with release 1.2's
  patch). Release 1.2's change adds no survivor (run eco-dev). The first two change nothing
  that the specification lets a port show. The third is proved to change no
  output of the reader (``make prove-reader``), given the set control's rule
  that a packet is stored only into a FILLING or EMPTY set, which is asserted
  but not proven (bench record of survivors, section Proof of survivor 102).
  In that proof's traces, ``bist_end`` clears the bitmap queue but not a
  bitmap read still in flight. In the top that needs a fetch in flight when
  BIST ends, which the BIST start rule (both sets EMPTY) rules out by
  reasoning, not by proof.
- Some review cases of the set switch are covered only in part by the bench:
  ``STATUS`` and ``COUNTn`` are not read while a set is claimed and still
  EMPTY, the end of a hold is judged through the next tile's close and not
  at the port, and no run writes a mask at a last read while a core shows a
  backlog (design review, section Set switch review).
- ``u_tile_3``'s flops are clocked 44.3 ps after the top's at SS, 1.2 ps
  inside the allowance of 45.5 ps (42.8 ps in release 1.1).
- The ECO finds the inputs to patch and the nets to reuse by simulation, and
  the patch rests on sign-off's ``equiv`` and ``rtl`` proofs alone. Two of
  the top's registers are named as targets and four cones are copied whole,
  because simulation missed a difference or took two unequal nets for equal
  (record Functional ECO of release 1.2).
- The release 1.2 bench times every flit of core 0 only, its part of
  tail-ending tiles alternating with one-group tiles gives a figure that
  release 1.1 also reaches (only its take and read cycles tell them apart),
  and the planted aligner that takes any packet beside a tail flit is caught
  in ``back_to_back`` by its credit part alone. The set pipeline model holds
  the aligner's rule only while the root never stops, and the reference
  model's self-test still steps release 1.1's idle cycle (Protocol models).
- The final netlists, SPEF and GDS are rebuilt by ``make handoff`` rather
  than committed, since the requirements keep netlists, routed databases,
  GDS and SPEF out of the repository. The committed text views are in
  ``views/eco`` (release 1.2) and ``views/`` (release 1.1).
- The shift to capture change of ``scan_en`` is not timed, and capture
  itself is not simulated (integration notes, section Scan).

Closed items up to release 1.2
------------------------------

- The tail-flit cycle as a functional ECO on release 1.1's layouts (release
  1.2): the specification, the review rows T1 to T7, the set pipeline model
  with five variants that fail as they must, the bench patch with its
  tail-dense, tail-single and credit parts and two planted faults, the ECO
  stages ``8_change`` and ``9_eco`` at both levels, and sign-off of both ECO
  configurations with ``frozen`` against release 1.1 (records Functional ECO
  of release 1.2 and Runs v1.2 and v1.2b, the release).
- No start cell moves in release 1.2's hold stage. With incremental routing
  open, an inserted hold buffer was made legal by shifting its neighbour one
  site, which moved the tile's ``input102`` in run v1.2. The stage now locks
  every start cell for its insertions, and ``frozen`` counts 0 moved at both
  levels in run v1.2b; release 1.1's ``7_eco`` is unchanged (record
  Functional ECO of release 1.2, section Frozen figures).
- The set switch without idle cycles: tiles of four groups or more back to
  back at one packet a cycle, with the specification, the review cases S1 to
  S16, the set pipeline model and its variants, and the bench's
  ``back_to_back`` and ``switch`` runs (records Back-to-back tile rate and
  Set switch layout).
- The ECO stage queries setup in every mode at SS and FF and cuts a hold
  chain that would eat it, so that it gives no setup away at either level
  (tile +22.0 before and after in run v1.1, +3.9 in release 1.0), and puts a
  buffer ahead of every load left on an input port (ECO stage record).
- ``make signoff`` judges ``record`` against ``runs/signoff.csv``, and
  ``make record`` writes it after a change that moves the figures.
- Both outlines meet their goals: the tile is sized to 58% of its routed
  cells with its north link pins on M3 and M5, and the top narrowed with it.
  A buffer under each tile clock pin keeps the tile flops within the
  allowance of the top's.
- Hand-off views of both levels from ``make handoff``, the text views
  committed in ``views/`` and held equal to the build by sign-off, read back
  (``make handoff-readback``), and the integration notes.
- The own checks declared as sign-off faults, each seen to fail on its fault.
- The planned size, corrected to what synthesis gives at ``FIFO_DEPTH`` 12
  (specification, section Sizes).
- Sign-off of both levels in every mode and corner, the review cases of the
  plan with their tests (design review), scan chains stitched by placement
  with lockup latches and gated by ``scan_en`` at each top chain's end, and
  coverage and mutants in CI.

RTL freeze
----------

The RTL was frozen at commit 5661dfa. It changed after the freeze in two
commits, eaf93ba (the set switch) and eb1fb59 (the backlog drain), each for
the ``short_tile_rate`` entry of ``signoff/pending`` and the bench's rate
figures, as their messages say. A later change to the RTL needs a reason from
a sign-off report, the design review table or a failing test, given in its
commit message.

Since release 1.1 the RTL in ``rtl/`` and the bench in ``tb/`` are frozen at
that release's content, the bench under the lock. Release 1.2's change (the
take beside a tail flit and the reader's idle rule, for ``short_tile_rate``)
is the patch ``eco/rtl.patch`` with the bench's ``eco/tb.patch``, which
``make eco-src`` applies to a copy in ``build/eco/src``, and it reaches the
layout only as a functional ECO.

Building release 1.2
--------------------

The test command is ``.ci/run``. It installs what it needs, checks that the
tools below are on the path, and runs ``make ci``:

- the sign-off command's configuration, bench, coverage and mutant checks at
  both levels (``signoff run --only lock,design,bench,coverage,mutants``);
- the configuration and bench checks of release 1.2 at both levels
  (``signoff/mcast_tile_eco.toml`` and ``signoff/mcast_top_eco.toml``) on the
  patched copy of the RTL and bench that ``make eco-src`` writes
  (``make ci-eco``);
- the reference model's self-test;
- the tile through synthesis and placement, with the placed design's checks,
  equivalence of the placed netlist with the RTL, and the early sign-off
  checks;
- synthesis of the top and its early sign-off checks.

``.ci/run`` passed in 17 min 41 s on four threads at commit 29ff375, from an
empty build folder and an empty home.

``make signoff`` builds release 1.2. It rebuilds release 1.1 at both levels
from a clean checkout to GDS with its hold ECO (``7_eco``) and hand-off
views, then runs the functional ECO of each level on that database
(``make tile-eco``, then ``make top-eco`` against the tile's ECO views:
``8_change`` and the hold stage again as ``9_eco``), writes the ECO's views
into ``build/<level>/views_eco``, runs the whole sign-off of
``signoff/mcast_tile_eco.toml`` and then of ``signoff/mcast_top_eco.toml``,
and the project's own checks on the ECO netlists (``make checks-eco``).
``make signoff-1.1`` is release 1.1's own sign-off, which stays as it was.
After a change that moves the figures, ``make record-eco`` (``make record``
for release 1.1) runs both levels' whole sign-off again on the build as it
stands and writes the new figures into ``runs/signoff.csv``, to be committed
with the change. Its rows are keyed by configuration name, so each release
keeps rows of its own. ``make eco-paths LEVEL=...`` times every endpoint that
the ECO changed on ``7_eco`` and ``9_eco``, and ``make eco-picture`` draws the
tile with the ECO's cells.
``make handoff LEVEL=...`` writes the views
of one level from its final database into ``build/<level>/views``: GDS,
abstract LEF, Liberty and SPEF for SS, TT and FF, the final netlist, each
mode's SDC and the scan chain definitions. The text views are committed in
``views/`` (``make views-commit``), and the netlist, SPEF and GDS are rebuilt.
``make worst-paths`` lists the top's worst paths of every mode without the
lockup latches, and ``make handoff-readback`` reads the views back. The TAP
instructions are listed in ``doc/interface.rst``. ``make model`` runs the
reference model's self-test and the two protocol models with their variants,
outside CI, and ``make model-bound`` the runs that ``make model`` leaves out
to stay within five minutes: the other value of each open choice, the set
pipeline model at sets of five packets and with the backlog flag as an input
(Protocol models). ``make prove-reader`` proves the reader's issue head and
runs its covers and fault runs with SymbiYosys, outside CI because it takes
one to two minutes. ``make help`` lists the main targets.

The repository needs, on the path, the sign-off command ``signoff``,
OpenROAD-flow-scripts in ``$FLOW_HOME`` with its ASAP7 platform, OpenROAD and
OpenSTA, Verilator, Yosys, KLayout, rumur (for ``make model``), SymbiYosys
and Yices (for ``make prove-reader``), and four tools that run synthesis,
placement and routing, simulation and equivalence.
Those four, their versions and the steps each one runs are listed in
``tools/README.rst``, and all that names them stays in ``tools/``.
