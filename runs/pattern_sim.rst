Pattern simulation, test setup and injected faults
==================================================

The ATPG evaluates each cell from its Liberty function. We apply its patterns
to the final netlists of release 1.2 (``9_eco.v`` of the top with its eight
tiles, and the SRAM models of ``tb/``) in the simulator, which evaluates the
kit's cell models instead, from unknown and with timing off. The bench
(``tb/scan/mcast_scan_patterns.sv``) drives the ports cycle by cycle as the
tester does, and the STIL writer emits the same cycles, since both take the
setup sequence and the timing from ``scripts/pattern_protocol.py``.

Test setup
----------

Every setup cycle is 10 ns with one ``clk`` pulse at 5 ns. ``tck`` is driven
as data, low in one cycle and high in the next, so it runs at 20 ns and each
TAP step takes two cycles: ``tms`` and ``tdi`` change with ``tck`` low and the
TAP samples them at the rise. ``axi_phase`` toggles every cycle, and
``scan_en``, ``scan_in`` and every pattern input are 0.

=========== ========= ========== ============= ==============================================
Cycles      ``rst_n`` ``trst_n`` ``tck``       TAP and core
=========== ========= ========== ============= ==============================================
0 to 9      0         0          low           Test-Logic-Reset, core in reset
10 to 29    1         0          low           synchronized reset released, ``tap_valid`` set
30 to 34    1         1          low           Test-Logic-Reset
35 to 36    1         1          one period    Run-Test-Idle
37 to 56    1         1          ten periods   IR scan of SCAN_MODE (1000, LSB first),
                                               Update-IR, Run-Test-Idle
57 to 68    1         1          six periods   DR scan of 1, Update-DR, Run-Test-Idle
69 to 71    1         1          stopped low   ``test_mode`` registers, ``tms`` 1
=========== ========= ========== ============= ==============================================

The procedure takes 72 cycles (720 ns). The scan mode bit is set at the
``tck`` rise that leaves Update-DR (cycle 68), and the three last cycles let
``test_mode`` take it. After the setup the tester holds the values of the
patterns' ``hold`` line (``rst_n`` and ``trst_n`` 1, ``tck`` 0).

``make test-setup-constants`` runs this procedure alone and then reads the
stored value of every flop and latch that is in no chain, lockup latches and
clock gates left out, into ``build/psim/test_setup.tsv``. All 93 such cells
are in the top (the reset synchronizer, the TAP, the test control register and
the synchronizers around it). The tile has none outside its chains. The run
gave 64 cells at 0, 29 at 1 and none unknown, including these:

============================================ ======
Cell (flat name, ``$_...`` suffix left out)  Value
============================================ ======
``u_reset_sync.stages[0..5]``                1
``u_test.u_test_ctrl.tap_valid``             1
``u_test.u_test_ctrl.test_mode``             1
``u_test.u_test_ctrl.bist_active``           0
``u_test.u_test_ctrl.bist_end``              0
``u_test.u_test_ctrl.bist_refused``          0
``u_test.u_test_ctrl.select_last``           0
``u_test.u_sync_trst.stage1``, ``stage2``    1
``u_test.u_sync_bist_select.stage1``,        0
``stage2``
``u_test.u_tap.scan_mode``                   1
============================================ ======

The ATPG's own setup file for its development runs holds the same 93 values.

Pattern protocol
----------------

======================= ========== =====================================================================
Cycle                   Period     Events
======================= ========== =====================================================================
Shift                   10 ns      ``scan_en`` 1 and ``scan_in`` at 0 ns, ``scan_out`` strobed at 4 ns,
                                   ``clk`` rises at 5 ns and falls when the next cycle starts
Stuck-at capture        10 ns      ``scan_en`` 0, inputs and ``axi_phase`` at 0 ns, outputs strobed at
                                   4 ns, one ``clk`` pulse at 5 ns
Transition, dead cycle  10 ns      ``scan_en`` 0, inputs, ``axi_phase`` at its launch value, no pulse
Launch                  909 ps     ``axi_phase`` launch value at 0 ps, ``clk`` rises at 454 ps
Capture                 909 ps     ``axi_phase`` capture value at 0 ps, ``clk`` rises at 454 ps
======================= ========== =====================================================================

A load takes as many shift cycles as the longest chain (858). A chain of 857
takes its load in the last 857 cycles and gives its unload in the first 857.
Each pattern's unload overlaps the next pattern's load, and the last unload
shifts in zeros. An X in a load or in the inputs is driven as 0. An X in an
unload or in the outputs is not compared and is counted as masked. From the
end of the setup on, the bench watches the 93 cells of the setup file at every
change and checks them again after every capture, and a cell that leaves its
constant fails the run.

``make pattern-sim`` checks the patterns file completely before the first
cycle runs (an unreadable line, a missing ``end`` or a string of the wrong
length fails it), compiles once into a cache with a setup-only run, and splits
the set into ``SHARDS`` (4) blocks, each starting with its own setup, and
``PSIM_JOBS`` (4) of them run side by side at one simulator thread each.
Compilation and elaboration keep a second thread busy for the first seconds
(a run of two patterns took 206 to 231% CPU, a long block 102%), so a short
fault run costs about one and a half cores and ``FAULT_JOBS`` is 2. Each
block's time-out is 120 s plus 3 s a pattern. ``PATTERN_FIRST`` and
``PATTERN_COUNT`` pick a slice, and ``PSIM_LEVEL=mcast_tile`` runs the tile's
patterns on the tile netlist alone, with no setup cycles since the tile has
no TAP.

Seen to fail
~~~~~~~~~~~~

``make pattern-sim-selftest`` makes four patterns with random loads and
inputs (two stuck-at, two transition), records what the bench sees with each
pattern alone after the setup, and takes that as the expected values. The
good copy must pass and each bad copy must fail for the reason given.

======================================== ====================================================================
Bad input                                What the check printed
======================================== ====================================================================
expected unload bit flipped              ``pattern 1 chain 17 index 400 expected 1 seen 0``
expected output flipped                  ``pattern 2 output 1000 expected 1 seen 0``
load lines of chains 3 and 4 swapped     ``pattern 2 chain 3 index 0 expected 0 seen 1`` (815 mismatches)
``tap_valid`` constant flipped           ``after the setup: u_test.u_test_ctrl.tap_valid$_SDFFE_PP0P_ is 1,
                                         setup constant 0``
last ``end`` line removed                ``pattern 3 has no end line``
======================================== ====================================================================

The good copy passed with 1,736 masked bits (SRAM reads and what follows
from them). These expected values come from the bench itself, so the
self-test proves the mechanics, not the design. A bit flipped in the first
``unload 0`` line of the ATPG's tile patterns also failed
(``pattern 0 chain 0 index 4 expected 0 seen 1``).

Injected faults
---------------

``make fault-sample`` reads the ATPG's sample and runs every DT fault on a
netlist that carries that fault alone, with the setup and the one pattern the
ATPG names (loaded after the setup, then unloaded with zeros shifted in).
``scripts/fault_inject.py`` edits a copy of the netlist text:

- A fault inside a tile goes into a copy of the tile module renamed
  ``mcast_tile_fault``, and only the named tile instance is switched to it.
- An input stuck-at ties that cell's pin to the constant, and an output
  stuck-at disconnects the pin and ties its whole net.
- A port fault replaces every load of an input port, or the driver of an
  output port.
- A transition fault puts ``mcast_fault_slow`` (``tb/scan/mcast_fault_slow.sv``)
  in front of the pin or behind the output. It samples the site 100 ps into the
  launch cycle, and until 346 ps after the capture edge it holds that value
  whenever it is the start of the slow change (0 for slow-to-rise). The site
  therefore keeps its launch value at the capture edge only when the good
  machine makes the slow change.

The fails seen (unload position and value, strobed outputs) must equal the
ATPG's list exactly, and each good value the ATPG gives must match the
pattern. A difference, a fault that is not detected, or a run that fails
to inject, compile or finish is reported as a defect with the fault, and no
fault is dropped. Each DC fault runs the scan shift flush of ``make
scan-shift`` (``tb/scan/mcast_scan_shift.sv``) on its netlist, which must fail
on the chain the ATPG names. A fault-free flush runs with them and must pass.
Proven-undetectable faults are listed as not run. The report fails when the
sample holds fewer than 50 stuck-at DT, 20 transition DT or 20 DC faults.

``make fault-sample-selftest`` runs the 27 sites of
``tests/cases/psim/fault_sites.tsv`` against the hand-made patterns. Of the
23 DT faults, 17 were detected and 6 were not, all 3 DC faults failed the
flush on their chain, and the clean flush passed. The 17 detected DT faults
and 3 DC faults with their recorded fails as prediction then passed
(``fault-sample mcast_top: PASS caught 20 of 20``, the proven-undetectable
site not counted). A copy with five wrong predictions failed on exactly those
five (``caught 16 of 21``):

======================================================= =====================================================
Wrong prediction                                        Result
======================================================= =====================================================
stuck-at fault with one of its fails left out           ``DEFECT 422 fails seen, 421 predicted, missing [],
                                                        extra [40:0]``
stuck-at fault with one good value inverted             ``DEFECT fails as predicted, but (good value 1 at
                                                        16:2 disagrees with the pattern's 0)``
transition fault given a stuck-at pattern               ``DEFECT not detected by pattern 0``
DC fault given chain 5 instead of 0                     ``DEFECT chain test failed on chains [0],
                                                        predicted [5]``
functional ``D`` pin claimed for the chain test         ``DEFECT chain test passed with the fault``
======================================================= =====================================================

STIL
----

``make stil`` writes ``build/atpg/mcast_top/mcast_top.stil`` (IEEE 1450-1999)
from the patterns: the signals and groups of the netlist's ports, the
``shift`` (10 ns) and ``capture`` (909 ps) waveform tables, one scan chain
each with its length and ports, and the procedures ``test_setup``,
``load_unload``, ``capture_stuck`` and ``capture_transition`` with the cycles
above. ``axi_phase`` takes three values in a transition capture (dead cycle,
launch, capture). Load and unload strings are padded to 858 in the same way
as in the bench. Test time at 100 MHz shift is patterns x (858 + capture
cycles), with one capture cycle for a stuck-at pattern and three for a
transition pattern, plus the setup and the last unload. The header states
the figure and the data volume of each file. The file is generated and is
not committed.

Runs
----

Every run was in the work tree from commit 93e780c on, with the files of this
work not yet committed, on
the top netlist 68116e1139f9 and the tile netlist 8c5ffad2754b (first 12
digits of SHA-256), with the chain definitions e8bba377312a (top) and
ae328e04234c (tile). The ATPG rewrote its files several times during the
work, so each run names the set it read.

=========================== ============================================= ==============================
Set                         Patterns                                      Files
=========================== ============================================= ==============================
development, top            6,598 stuck-at, 7,022 transition              ``build/atpg/dev/top``
development, tile           1,059 stuck-at, 3,179 transition              ``build/atpg/dev``, 97ce247a80d7
first release run           6,598 stuck-at, 14,925 transition             patterns 8575865c4508
second release run          2,090 stuck-at, 8,029 transition              patterns b8fa6a448a60,
                                                                          sample bbc3fb7409be
=========================== ============================================= ==============================

=================================================== ===================================================== ============
Command                                             Result                                                Wall time
=================================================== ===================================================== ============
``make test-setup-constants``                       93 cells, 64 at 0, 29 at 1, none unknown              3 s
``make pattern-sim-selftest``                       PASS, six cases                                       91 s
``make fault-sample-selftest``                      PASS, good sample 20 of 20, bad sample 16 of 21       126 s
``make pattern-sim PSIM_JOBS=2``, first release     PASS patterns 21523 mismatches 0 masked 12309335      31 min 28 s
``make pattern-sim PSIM_JOBS=2``, development top   PASS patterns 13620 mismatches 0 masked 7408475       22 min 54 s
``make pattern-sim PSIM_LEVEL=mcast_tile``,         PASS patterns 4238 mismatches 0 masked 0              49 s
development tile
``make fault-sample``, second release               PASS caught 110 of 110                                2 min 41 s
``make fault-sample``, development top              FAIL caught 85 of 110                                 2 min 46 s
``make stil``, first release                        21,523 patterns, 184.919 ms, 224.24 MB                81 s
=================================================== ===================================================== ============

The first release set ran in four blocks of 5,381, two at a time, at about
0.2 s a pattern in each block. No setup constant moved in any capture.

.. code-block:: text

   shards finished in 1821 s
   pattern-sim mcast_top: PASS patterns 21523 mismatches 0 masked 12309335

In the second release sample every one of the 60 stuck-at and 25 transition
DT faults failed on exactly the unload bits and outputs that the ATPG
predicted, and all 25 DC faults failed the flush on the chain it named. The
25 proven-undetectable faults were not run.

.. code-block:: text

   fault-sample mcast_top: PASS caught 110 of 110

The development sample had shown a defect of the ATPG, which the release run
no longer has. All 60 stuck-at and 25 DC faults held there too, but none of
the 25 transition DT faults failed in its named pattern, and the ATPG's own
sampler stopped with ``25 detected faults show no failure in their
pattern``. Their pattern numbers counted the transition patterns alone. With
the 6,598 stuck-at patterns added, each of the 25 failed in simulation.

========================= ================ ================ ===========================
Sampled faults            Development      Second release   Development, 6,598 added
========================= ================ ================ ===========================
60 stuck-at DT            60 exact         60 exact
25 transition DT          0 detected       25 exact         25 detected
25 DC                     25 failed        25 failed
========================= ================ ================ ===========================

The STIL of the first release set was 1,842,595,384 bytes. Its test time is
6,598 x (858 + 1) + 14,925 x (858 + 3) cycles, plus 72 for the setup and 858
for the last unload, which is 18,519,037 cycles or 184.919 ms with the 909 ps
cycles counted at their length. It was deleted when the second release run
replaced the patterns.

Not checked
-----------

- The STIL file was not read back by any STIL reader, so only its structure
  as written here stands behind it.
- In sequence a pattern can read an SRAM word that an earlier capture wrote,
  where alone it reads unknown. The ATPG takes the SRAM outputs as unknown
  and masks what depends on them, so the SRAM data themselves are never
  checked.
- The transition model acts only between the launch and capture edges of a
  transition pattern. A transition fault on a clock pin is modelled as a held
  clock level, not as a late edge.
- The second release set was not run through ``make pattern-sim`` or
  ``make stil`` here, since a third ATPG run was writing
  ``build/atpg/mcast_top`` at the time. Only its sample was checked.
