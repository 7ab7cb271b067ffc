Undetectable-fault check
========================

The ATPG calls a fault tied (UT), blocked (UB) or redundant (UR) when it
finds that no pattern can detect it. We check the sampled claims
independently of the ATPG: a fault is confirmed when the faulty and the good
capture logic are proved equivalent under the test constants, refuted when a
counterexample shows them apart, and undecided otherwise. A refuted or
undecided fault fails the check.

``scripts/undetectable_check.py`` reads the final netlists, the chain
definitions, the setup constants and the sample. Every cell function comes
from the function section of the kit's Verilog cell models, not from the
Liberty files that the ATPG reads. Each fault becomes a miter, written as
BLIF, and ABC (``yosys-abc``, command ``iprove``) proves it or returns a
counterexample. The counterexample is simulated back on ABC's AIG before it
is reported.

Capture model
-------------

Both copies of the level share every free input.

=========================== ===================================================
Item                        Model in both copies
=========================== ===================================================
``scan_en``                 0
``rst_n``, ``trst_n``       1, with every port of the pattern file's hold line
``tck``                     0 (stopped)
``clk``                     0 before each pulse, 1 after it
``axi_phase``               free, set apart for launch and capture in a
                            transition pattern, never 1 in both
other inputs                free, the same in both pulses
scan flops                  present state free, observed as the next state
setup-file storage          output tied to its value in ``test_setup.tsv``
                            (free, and shared, where the value is x)
lockup and clock-gate       latches from the kit model, each with a free value
latches                     from before the first frame
SRAM outputs                free
primary outputs             observed before the capture pulse (stuck-at only),
                            all but ``scan_out``
=========================== ===================================================

A scan flop's next state is its data input when its clock pin rises across
the pulse, and its present state otherwise. A gated flop therefore keeps its
value when the gate's enable is 0, and a fault on a clock buffer or a gate
enable changes which flops capture.

A stuck-at fault acts in the one capture. A transition fault follows the
patterns' launch-on-capture: the good machine's launch pulse gives the state
for the capture cycle, and in that cycle the faulty site keeps its value from
before the launch until the capture edge (slow to rise: the AND of the two
values, slow to fall: the OR). Right after the edge the site takes its good
value again, so a transition fault on a clock pin never delays the edge
itself. Only the scan flops are observed, since transition patterns strobe no
output.

The outputs observed must be exactly those on the pattern file's ``outputs``
line, or the check stops. ``scan_out`` is left out, as no pattern strobes it
in the capture cycle: a first run over all 675 stuck-at UB faults of the top
observed it and refuted 56 faults on the ``scan_out`` gates and the
scan-enable branches that feed only them, which the unload with ``scan_en``
high cannot see either.

An output-pin fault ties the whole net, an input-pin fault only that pin of
that cell. A tile is flattened under its instance name, so a fault inside
``u_tile_3`` exists in that instance alone and the seven other tiles keep the
good logic. A pin of the tile instance itself (``u_tile_3/rst_n``) is the
tile-side end of the port.

Only the fault's fan-out cone is copied, and only the fan-in of the
observation points that it reaches is written out. Three cases need no
solver:

- the output pin drives no net, or the site has no path to an observation
  point;
- constant propagation over the flat level shows the site already at the stuck
  value;
- for a transition fault, constant propagation shows the site constant, so it
  never switches.

``--prove-all`` sends the constant cases through the solver as well; the small
cases give the same verdicts either way.

The script reads the kit's primitives itself. ``--compare-cells`` holds that
reading to Yosys's: for each of the 167 combinational models, Yosys reads the
model's own text and ABC's ``cec`` compares the two. All 167 agree, and an
AO32 read with one AND taken as an OR is caught.

A refutation is reported only when the difference survives with every unknown
(SRAM outputs, x setup values, latch values from before the pulse) left
unknown in a three-valued simulation. A difference that needs one of them is
undecided, as the ATPG would count it untestable behind an X source.

Engine
------

The first version wrote each miter as Verilog, with a module for every cell,
and let Yosys flatten it and write the AIG. On the fault with the largest
cone, ``scan_en`` stuck at 0 on the top with ``--prove-all`` (every one of
the 41,181 scan flops observed, 176,540 cell frames), that took 350 s and
11 GB. The script now writes the kit's gates itself as BLIF, which ABC reads
directly: the same proof takes 33 s and 1.8 GB, and the whole tile's cone
(``rst_n`` stuck at 1) 3.1 s instead of 21 s. ``iprove`` runs with its
default limits first and once more with far larger ones when it gives no
answer; ``UDCHECK_BUDGET`` (900 s) bounds each fault.

Tile ports held in the flat top
-------------------------------

Tile-internal faults are proved on the flat top with all eight tiles, which
is as strict as a proof on the tile unit with its held ports and needs no
separate list of them. The propagation on ``build/psim/test_setup.tsv`` holds
4,399 nets at the top, among them ``rst_n`` at 1 and ``scan_en`` at 0 on all
eight tiles, and the report header names every tile port held that way.
``LEVEL=mcast_tile`` checks the tile alone with ``rst_n`` and ``scan_en``
held.

Result on the ATPG's sample
---------------------------

The ATPG's run of the top (``make atpg LEVEL=mcast_top``, seed 1, 1,233 s)
and its sampler wrote ``build/atpg/mcast_top/sample.tsv`` with 135 faults, 25
of them of class UT, UB or UR. The file does not name its seed; the sampler's
default is ``ATPG_SAMPLE_SEED`` 1. ``make undetectable-check
LEVEL=mcast_top`` took 9.1 s with two threads::

   undetectable-check mcast_top: PASS confirmed 25 of 25

========== ===== ====== ====================================== =========
Model      Class Faults How confirmed                          Seconds
========== ===== ====== ====================================== =========
stuck-at   UT    1      no path (a TAP flop held by the setup) 0.0
stuck-at   UT    1      held at 1 by the reset synchronizer    0.0
stuck-at   UR    4      proved equal, 5 to 29 flops observed   0.2 to 0.3
transition UT    12     proved equal (clock pins and clock     0.2 to 0.6
                        buffers)
transition UT    1      held constant, so it never switches    0.0
transition UR    1      proved equal                           0.1
transition UB    4      no path (output buffers and logic that 0.0
                        reaches only outputs)
transition UB    1      proved equal                           0.6
========== ===== ====== ====================================== =========

With ``--prove-all`` the two held faults go through the solver too, and all
25 are again confirmed (5 without a path, 20 proved equal, 10.1 s).

The twelve clock-network transition faults rest on a convention that the
check shares with the ATPG: a slow transition changes data, never the timing
of the capture edge. A variant of the script in which the site stays slow
across the edge as well (not kept) refutes the seven slow-to-rise faults among
them, since a clock pin that cannot rise in time misses the capture.

Beyond the sample
-----------------

The same command ran on larger draws from the top's final fault list
(``build/atpg/mcast_top/faults.tsv``), through ``UDCHECK_SAMPLE``.

================================== ====== ====== ================================
Faults                             Count  Time   Result
================================== ====== ====== ================================
every stuck-at UB                  675    20 s   675 confirmed
every stuck-at UT                  5,143  65 s   5,143 confirmed (2,091 without a
                                                 path, 3,018 held, 34 proved)
the same with ``--prove-all``      5,143  697 s  5,143 confirmed (2,091 without a
                                                 path, 3,052 proved)
stuck-at UR, ``random.Random(5)``  2,000  296 s  2,000 proved equal
transition UT/UB/UR, the same      2,000  222 s  1,999 confirmed, 1 undecided
generator after the UR draw
================================== ====== ====== ================================

The undecided fault is 1252430, ``load_slew17336/A`` slow to rise, which the
ATPG calls UT, "tied 1 from storage u_test.u_test_ctrl.tap_valid". The site
is the OR of three nets, one of them the QN of the BIST flop
``u_test.u_bist.check``, whose data input the setup holds at 0. After the
launch pulse that flop gives 1, so the site is 1 in the capture cycle, as
the ATPG says; before the launch it holds whatever was loaded, so the site
rises at the launch and the fault is launched. The check finds it reaching
``u_test.u_bist.fail[3]`` only through the read data of ``u_set1_value0``,
an unknown, so it is not detectable. The claim of a tied site is wrong
nonetheless: the fault is untestable behind an X source (AX), and the ATPG's
tied rule for transition faults looks at the capture cycle only.

Small cases
-----------

``tests/cases/undetectable/`` holds a small design of ASAP7 cells and
selected faults of the final tile and top netlists, each with its expected
verdict.

================================ ====== ========================== ========
Command                          Faults Result                     Time
================================ ====== ========================== ========
``make undetectable-cases``      2 x 36 every verdict as expected, 20 s
                                        with and without
                                        ``--prove-all``, and 167
                                        of 167 cell models as
                                        Yosys reads them
``make undetectable-cases-tile`` 13     every verdict as expected  8.4 s
``make undetectable-cases-top``  10     every verdict as expected  14.2 s
================================ ====== ========================== ========

The small design holds a consensus term whose AND gate is redundant, tie
cells, a flop held at 0 and one held at x by the setup file, a clock gate
whose data cone matters only while the gate is closed, a lockup latch, a
functional path for transition faults, a flop that holds its own value (so
its output never switches in a test, though it can be loaded), and two
instances of one sub-module whose ports differ. A ``scan_out`` stuck at 0 is
confirmed, as the capture does not observe it, though the chain test would.
The detectable faults make the report fail as it must::

   undetectable-check small: FAIL confirmed 17 of 36

The tile cases include ``eco_change_cell_456/A3`` stuck at 1, redundant
because pins A2 and A3 of that AO32 share one net, the same pin stuck at 0,
which is refuted, and the unconnected carry output of a full adder. The tile
holds no tie cell and no cell whose output drives nothing. The top cases
repeat the AO32 inside ``u_tile_3`` and add a TIELO that drives
``s_axi_bresp[0]``, the reset synchronizer's tie cell and the tiles'
``rst_n``.

Rehearsal on the ATPG's development runs
----------------------------------------

Before the sample existed, we drew faults from the development fault lists in
``build/atpg/dev`` (Python's ``random.Random`` with the seed given) and ran
``make undetectable-check`` on them with ``UDCHECK_SAMPLE``,
``UDCHECK_ATPG_DIR`` and, for the tile, ``UDCHECK_SETUP`` pointing there.

============ ==== ================================== ========== ==============
Level        Seed Faults                             Time       Result
============ ==== ================================== ========== ==============
mcast_tile   1    30 stuck-at, 6 transition, UT/UB   3.2 s      34 confirmed,
                                                                2 refuted
mcast_tile   2    200 of any model, UT/UB/UR         24 s       200 confirmed
mcast_top    3    100 of any model, UT/UB/UR         21 s       100 confirmed
mcast_top    4    60 detected (DT), given class UT   22 s       60 refuted
============ ==== ================================== ========== ==============

The last run is the check seen to fail on real faults: every one of the 38
stuck-at and 22 transition faults that the ATPG detects is refuted, so the
two fault models agree with the ATPG's wherever it found a test.

The two refuted claims sit on the tile's scan-enable tree:

=========== ================== ===== ==================================================
ID          Site               Class Counterexample
=========== ================== ===== ==================================================
109573      ``rebuffer1269/Y``  UB   392 flops differ, for example
            stuck at 1               ``g_port[0].u_port.u_fifo.g_entry[0].stored[103]``
109567      ``rebuffer1267/A``  UB   the same on the neighbouring branch
            stuck at 1
=========== ================== ===== ==================================================

A scan-enable branch stuck at 1 makes its flops take ``SI`` in the capture
cycle and holds their clock gates open, so any flop whose scan input differs
from its data input shows the fault at unload. The ATPG gives these faults
"no sensitizable path to an observation point", which reads as its capture
model holding the whole scan-enable net at 0 rather than only the port. The
final run of the top classes the same faults in every tile DT (pattern 0),
so the defect is gone from the output that the sample comes from.

Not checked
-----------

- The chain test is not modelled. A fault that only the shift sees (a scan
  input pin, a lockup latch) is confirmed here, so a UT or UB claim on such a
  site is not challenged.
- Launch-on-shift is not modelled, since the patterns launch on capture.
- The L and SL cells take the function of the RVT model, since the kit models
  only RVT.
- The setup constants are applied to both copies, so a fault that would
  change what the setup leaves in a storage element is not seen.
- A difference that needs an unknown makes the fault undecided, even where
  another counterexample without one might exist, since ABC returns one
  counterexample. This can fail a fault that is detectable, never pass one.
- The team's equivalence checker was not used, because it reads the same
  Liberty functions as the ATPG. The open route keeps the cell functions
  apart from them.
