Fault classes of release 1.4
============================

Release 1.4 keeps release 1.2's netlists and release 1.3's test protocol.
This record covers how the ATPG (``scripts/atpg``) puts the faults it does not
detect into classes, and which classes leave the test coverage denominator.
Four things changed:

* A restriction that the protocol places on each pattern no longer takes a
  fault out of the denominator. Such faults get the class AP and count
  against test coverage.
* UT is kept for ties by constants of the whole test.
* Clock-network transition faults use one model, the missed capture pulse,
  in the ATPG and in the undetectable check.
* The redundancy proofs are named by kind, and the abort counts are explained.

Rule
----

A value that holds for the whole test ties the logic it controls, so faults
tied or blocked by it are proven undetectable. These values are the setup
constants (``build/psim/test_setup.tsv``), the ports that the tester holds
(``rst_n``, ``trst_n``, ``tck``, ``tms``, ``tdi``), tie cells, and ``scan_en``
at 0 in capture. The last of these is what makes the scan-only pins SO. The
following hold in each pattern but tie nothing, so their faults are AP:

* Transition patterns strobe no output.
* Every primary input is held through launch and capture.
* ``clk`` is low whenever the capture samples data.

Where a gate is held both by ``clk`` and by a setup constant, the claim is
judged with ``clk`` left free. The constant named in the detail is always one
that holds on its own. The BIST's macro-side registers sit behind
``bist_active``, which the setup holds at 0. Their faults were AX ("observed
only at SRAM inputs") and are now UT, for example ``blocked from the SRAM
inputs by 1 from storage u_test.u_test_ctrl.bist_active$_SDFFE_PP0P_``.

We also found and fixed a wrong tie rule for transition faults. Release 1.3
called a site tied whenever it was constant in either frame. A slow-to-rise
site that is 1 in the capture frame is still launched whenever it is 0 at
launch. A transition fault is now tied only when its site can never take its
initial value at launch or its final value in capture. The one claim of this
kind that the undetectable check had left undecided in release 1.3,
``load_slew17336/A`` slow to rise, is now a target (AB), while its slow-to-fall
fault stays UT, since the site is 1 in every capture frame.

Runs
----

Every run used 4 threads pinned to cores 11 to 14, seed 1, and release 1.2's
``9_eco`` netlists. The top also read release 1.3's setup constants. The
"before" figures are release 1.3's run test-1 (record Production test of
release 1.3), whose outputs were kept in ``build/atpg/release_1_3``.

============================================================== ========================== =========
Command                                                        Result                     Time
============================================================== ========================== =========
``make atpg LEVEL=mcast_top ATPG_THREADS=4 ATPG_CPUS=11-14``   run class-4, 1.5 GB        920 s
``make atpg LEVEL=mcast_tile ATPG_THREADS=4 ATPG_CPUS=11-14``  run class-4 of the tile     70 s
``make atpg-sample LEVEL=mcast_top``                           135 faults, seed 1         12 s
``make undetectable-check LEVEL=mcast_top UDCHECK_THREADS=4``  PASS confirmed 58 of 58    19 s
the same with ``UDCHECK_DRAW=40 UDCHECK_DRAW_SEED=2``          PASS confirmed 323 of 323  38 s
``make undetectable-check LEVEL=mcast_tile``, drawn faults     PASS confirmed 38 of 38    6 s
only (a sample file with its header alone)
``make undetectable-cases UDCHECK_THREADS=4``                  40, 40 and 11 verdicts as  23 s
                                                               expected, the unnamed
                                                               proof stops the check
``make undetectable-cases-tile``, ``-top``                     13 and 10 as expected      7 s, 12 s
``make atpg-tests``                                            15 of 15 checks pass
============================================================== ========================== =========

Runs class-1 to class-3 were steps towards class-4 on the same inputs. Their
outputs are referred to only below, for the abort study.

Coverage
--------

============================= ============ ============ ============ ============
Test coverage                 Top, 1.3     Top, 1.4     Tile, 1.3    Tile, 1.4
============================= ============ ============ ============ ============
Stuck-at                      96.30%       96.29%       99.77%       99.77%
Transition                    92.93%       88.54%       99.15%       91.29%
============================= ============ ============ ============ ============

The top still meets the 85% transition floor of the Specification (section
Production test) with AP counted against it. The stuck-at patterns are the
same 2,090 as before, equal line for line apart from the command in the first
line. The transition set has 8,053 patterns (8,029 before), because the
corrected tie rule leaves more faults to target.

Release 1.3's own patterns, counted against the new classes, give 96.29%
stuck-at and 88.55% transition test coverage on the top. That count takes
release 1.3's detected faults (811,944 transition) over the denominators of
run class-4. None of the faults that release 1.3 detected is now proven
undetectable (UT, UB or UR).

The tile is read alone with its ports as primary inputs and outputs. That is
why AP is so large there (7,070 transition faults on the input and output
logic of the tile). On the top, the same logic is driven and observed by the
top's flops.

Classes before and after
------------------------

Uncollapsed counts, from the ``CLASSES`` table of ``coverage.rpt``:

===== ========== ========== ========== ========== =========== =========== =========== ===========
Class Top SA 1.3 Top SA 1.4 Top TR 1.3 Top TR 1.4 Tile SA 1.3 Tile SA 1.4 Tile TR 1.3 Tile TR 1.4
===== ========== ========== ========== ========== =========== =========== =========== ===========
DT    760,689    760,689    811,944    811,890    75,266      75,266      81,154      81,168
DC    323,204    323,204    0          0          34,196      34,196      0           0
UT    5,105      5,326      9,972      12,397     200         200         400         400
UB    669        419        44,118     2,030      24          24          3,856       148
UR    62,387     62,387     70,223     66,675     6,754       6,754       10,464      7,102
AP    0          91         0          43,448     0           0           0           7,070
AX    38,681     38,619     47,307     47,254     6           6           0           0
AT    1,073      1,073      14         14         0           0           0           0
AA    0          0          868        868        0           0           0           0
SO    0          0          195,686    195,686    0           0           20,126      20,126
AB    1,926      1,926      13,434     13,472     246         246         692         678
ND    0          0          168        0          0           0           0           0
total 1,193,734  1,193,734  1,193,734  1,193,734  116,692     116,692     116,692     116,692
===== ========== ========== ========== ========== =========== =========== =========== ===========

These reasons moved between classes on the top (uncollapsed, stuck-at and
transition together, from a comparison of the two ``faults.tsv`` by fault ID):

========== ======== ========================================================================================= ======
Model      Move     Detail now (storage by its short name)                                                    Faults
========== ======== ========================================================================================= ======
transition UB to AP observable only at primary outputs, which transition patterns do not strobe               39,776
transition UR to AP driven only from primary inputs, which the test protocol holds through launch and capture 3,558
transition UB to UT blocked by N from storage tap_valid                                                       1,928
transition UB to UT blocked by N from storage u_reset_sync                                                    224
stuck-at   UB to UT blocked by N from storage bist_active                                                     152
transition UB to UT blocked by N from storage bist_active                                                     116
stuck-at   UB to UT blocked by N from storage tap_valid                                                       51
stuck-at   UT to AP data driven from clk, which is low whenever the capture samples it                        47
stuck-at   UB to UT blocked by N from storage u_reset_sync                                                    44
transition UB to AP primary input, held through launch and capture by the test protocol                       44
stuck-at   AX to AP blocked from the SRAM inputs by clk, which is low whenever the capture samples data       42
transition ND to UT tied N from storage tap_valid, so the site never rises                                    40
transition AX to AP blocked from the SRAM inputs by clk, which is low whenever the capture samples data       38
transition AX to UT blocked from the SRAM inputs by N from storage bist_active                                34
transition AB to AP driven only from primary inputs, which the test protocol holds through launch and capture 32
transition ND to UT tied N from storage bist_active, so the site never falls                                  27
transition ND to UT tied N from storage tap_valid, so the site never falls                                    27
transition ND to UT tied N from storage u_reset_sync, so the site never falls                                 18
transition UT to AB N backtracks                                                                              15
transition ND to UT tied N from storage u_reset_sync, so the site never rises                                 14
transition ND to UT tied N from storage bist_active, so the site never rises                                  13
stuck-at   AX to UT blocked from the SRAM inputs by N from storage bist_active                                11
transition UT to AX testable only with X sources known                                                        11
transition UT to UR search: complete search, no test                                                          10
========== ======== ========================================================================================= ======

The remaining changes in DT and AB (a few hundred each way) come from the
different transition pattern set.

Redundant logic
---------------

Release 1.3 explained UR as mostly ECO cells with two inputs on one net. The
proof involved (detail ``local``, now ``shared-net``) covers 61,422 stuck-at
faults on the top and 6,675 on the tile. Most of these are not in ECO cells.

The proof is exhaustive over the cell's distinct input nets. When the stuck
value on one of two pins that share a net leaves every output unchanged for
every value of those nets, the fault cannot show anywhere. That makes it
sound for stuck-at faults. It is sound for the transition fault of the same
polarity as well, which acts as that stuck-at fault in the capture frame. A
pin left open now stops the proof. The undetectable check confirmed every
shared-net fault it drew (check-4).

The cells come from synthesis. In the tile's synthesized netlist
(``1_2_yosys.v``), 2,591 cells have one net on two input pins: 1,563
``AO32x1`` (``A2`` and ``A3``), 832 ``OA332x1`` (``A2``/``A3`` and
``B2``/``B3``), 133 ``AO33x2`` and some others. The netlist holds no
``AO22x1`` at all. In the kit's Liberty, ``AO32x1`` takes 0.117 um² and
``AO22x1`` 0.131 um². ``OA332x1`` takes 0.160 um² and ``OA222x2`` 0.175 um².
So the mapper builds a two-input AND-OR term from the smaller three-input
cell, with one input repeated. No setting of ours asks for this. The logic is
correct, but both pins of each repeated pair carry a stuck-at fault that no
test can detect (``sa1`` in an AND term, ``sa0`` in an OR term). The ECO patch
re-synthesizes the patched RTL with the same script, so its cells
(``eco_change_cell_*``) carry the same pattern (394 of them in the tile).

UR by unit and kind of proof on the top (run class-4, uncollapsed, stuck-at /
transition):

================== ============= ============== ==========
Unit               shared-net    stuck-at-bound search    
================== ============= ============== ==========
top                258 / 258     0 / 4          4 / 191
u_axi_regs         616 / 616     0 / 11         11 / 2705
u_ingress          1586 / 1586   0 / 48         48 / 247
u_packer           1812 / 1812   0 / 151        151 / 75
u_reader           2058 / 2058   0 / 74         74 / 139
u_root             1544 / 1544   0 / 18         18 / 0
u_set_ctrl         62 / 62       0 / 23         23 / 85
u_test             86 / 86       0 / 3          4 / 543
u_tile_*/g_port[0] 23744 / 23744 0 / 288        288 / 24
u_tile_*/g_port[1] 23688 / 23688 0 / 208        208 / 32
u_tile_*/top       5968 / 5968   0 / 136        136 / 248
total              61422 / 61422 0 / 964        965 / 4289
================== ============= ============== ==========

* ``stuck-at-bound`` is the transition fault bounded by a stuck-at UR at its
  site.
* Most stuck-at ``search`` proofs are repeated inputs as well, but with
  buffers or pairs of inverters between the two pins, which the shared-net
  proof does not see through. In the tile (run class-4), 65 of the 79 are of
  this kind. For 48 the buffers came from the layout's repair (``rebuffer*``
  and the like, 18 of them with inverters from synthesis on the way), for 8
  from the ECO's repair (``eco_change_buf_*``), and for 9 from synthesis
  alone. An example is ``eco_change_cell_116``, where ``A2`` is on
  ``net857`` and ``A3`` on ``eco_change_net_474``, which
  ``eco_change_buf_473`` drives from ``net857``. The other 14 are redundant
  logic of other kinds, 9 of them in ECO cells.
* Most transition ``search`` proofs are in ``u_axi_regs`` (2,705, on
  ``axi_clk``) and ``u_test`` (543, the BIST). We did not go through them
  one by one. The checks confirmed every search proof they drew (5 in
  check-4, 40 with ``UDCHECK_DRAW=40``). Faults that only a held primary
  input could launch are no longer among them, since they are now AP (3,558
  moved).

We found no step of the flow that ties inputs on purpose. We did not search
the netlists for duplicated cones in general. One step makes them on
purpose: the ECO patch copies the cones of the tile's
``u_fifo.used*/D`` and ``u_fifo.empty/D`` down to the registers (the exact
targets of the patch, to avoid a match that held under simulation only).
This is on purpose. The copy runs beside the old logic, which still feeds
other loads, and this reconvergence is where the aborts in the tiles sit
(below).

Clock-network faults
--------------------

A transition fault on a pin of the ``clk`` network is a missed capture pulse.
The pin keeps its value from after the launch through the capture edge, so
no flop behind it captures and each keeps its launch value. Slow-to-rise and
slow-to-fall at such a pin are therefore one fault. The ATPG already detected
clock faults this way. The undetectable check now proves the same model: it
traces the network from ``clk`` through buffers, inverters and clock gates,
and for a fault there it holds the site at its value after the launch in the
capture cycle.

Release 1.3's check let a clock pin's slow transition change data only, a
convention that the record Undetectable-fault check notes as shared with the
ATPG's proofs of that time. Two small cases show the
difference. ``r_p/CLK`` slow to rise and ``clk`` slow to fall are refuted
with the missed pulse. Under the old convention both were confirmed: with
the old model forced, ``make undetectable-cases`` gave "38 passed, 2 failed".

The ATPG's clock classes are unchanged in run class-4. Of 93,642
clock-network faults, 89,714 are DT, 1,202 UB (no scan flop behind the site,
so a missed pulse is never unloaded), 80 UR (every flop behind searched and
none can change in capture), 1,864 AX, 564 SO and 218 AB. The AB faults are
sites with more than eight flops behind them. The search tries the first
eight flops, so a UR proof cannot finish there. None of these faults is
called UT. The check drew 5 UB and 5 UR clock faults, and every one was
proved unchanged by the missed pulse.

Aborted faults
--------------

We drew 48 aborted faults from run class-1's fault list (seed 7, 8 from each
group). We relabelled them UR and passed them through the undetectable check
(``UDCHECK_SAMPLE=build/atpg/abort_probe/sample.tsv``, 12 s):

============================== ======= ========= ======= ========= ====================================
Group (aborts on the top, 1.3) Sampled Confirmed Refuted Undecided Cause
============================== ======= ========= ======= ========= ====================================
``u_root`` skid buffer D       8       0         0       8         needs an SRAM word
(512)
``u_root`` AND-OR cells        8       0         0       8         needs an SRAM word
(3,776)
``u_axi_regs`` (2,311)         8       8         0       0         untestable in two pulses, search
                                                                   does not finish
tile ECO cells, transition     8       1         7       0         tests exist, PODEM misses them
(3,870)
tile ECO cells, stuck-at       8       3         5       0         most have tests
(1,837)
other stuck-at (89)            8       8         0       0         redundant, search does not finish
============================== ======= ========= ======= ========= ====================================

* In ``u_root`` every difference found rests on an unknown. The skid
  buffer's D pins and the root's extraction logic take their data from the
  reader's SRAM read windows, so a launch needs a known SRAM word. These
  faults belong with AX. PODEM aborts before the search with the X sources
  opened, which the generator runs only after a complete search. With the
  memory patterns (run test-2) the aborted transition faults of ``u_root``
  fall from 4,288 to 2,712.
* In ``u_axi_regs`` the check proved for all 8 sampled faults that no test
  exists under the protocol, with ``axi_phase`` never 1 in both pulses. The
  generator gives up on them within 1,000 backtracks.
* In the tiles' ECO cells, ABC finds tests for most faults (the differences
  appear at ``u_fifo.used``), and PODEM does not. We take the cause to be
  the duplicated cones above, which reconverge, so the backtrace has to
  justify two copies of the same function at once.

A larger limit is not the fix. The tile with ``ATPG_RETRY_BACKTRACKS=10000``
took 9 min 7 s instead of 70 s, and settled only 26 of 246 stuck-at aborts
and 80 of 678 transition aborts (stuck-at 99.79%, transition 91.38%). We have
not changed the search, so the aborted faults stay AB with the causes above.

Undetectable check
------------------

``make undetectable-check`` now adds faults drawn from the fault list (seed
1) to the ATPG's sample. The draw takes at least 5 of each class UT, UB and UR
for each fault model, 5 of each kind of redundancy proof, and 5 of each
undetectable class of the clock network, or all of them where the list holds
fewer. A UR detail that names no kind of
proof stops the check. On run class-4:

.. code-block:: text

   undetectable-check mcast_top: PASS confirmed 58 of 58
   drawn from build/atpg/mcast_top/faults.tsv with seed 1 (checked of listed):
     stuck-at UT 5 of 5,326      transition UT 5 of 12,397
     stuck-at UB 5 of 419        transition UB 5 of 2,030
     stuck-at UR 25 of 62,387    transition UR 13 of 66,675
     UR shared-net 23 of 122,844 UR stuck-at-bound 5 of 964   UR search 5 of 5,254
     clock-network UB 5 of 1,202 clock-network UR 5 of 80

The small cases keep their failing verdicts and add a fault list in which a
UR detail says ``local proof`` instead of a kind of proof. The check must stop
on it, and it does:

.. code-block:: text

   undetectable-check small: FAIL, faults tests/cases/undetectable/small_faults_unparsed.tsv:4:
     UR detail names no kind of proof: local proof: shares its net with pin A2, ...

Not checked
-----------

* The ATPG's own sampler (``make atpg-sample``) was not changed in run
  class-4. The merged sampler draws 5 UT, 5 UB and 5 of each UR proof kind,
  and the drawn set covers the rest.
* The aborted faults were sampled, not all proved. The u_root aborts are
  listed as AB, not AX, until the generator runs its open-X search after an
  abort.
* A tie cell counts as a constant of the whole test, so its faults are UT.
  The release 1.4 definition of UT names only the setup constants and the
  held ports.
* The patterns of run class-4 were not simulated on the netlist bench. The
  stuck-at set is release 1.3's. The transition set differs by the faults
  that the corrected tie rule leaves to target.
