ATPG on the release 1.2 netlists
================================

The project's ATPG (``scripts/atpg``) reads the final netlists of release 1.2
with the kit's Liberty functions in place, traces every chain element against
its chain definition, holds the storage outside the chains at the test setup
constants and generates stuck-at and launch-off-capture transition patterns.
The top is read flat, with its eight tiles in (139,432 cells, 41,181 scan flops
in 48 chains, 282 lockup latches).

Fault model
-----------

A transition fault holds its site at the launch value through the capture
edge. For a data site this is the site stuck at its launch value in the
capture frame. On the ``clk`` network it means that the capture pulse comes
too late, so we model it as follows:

* Every pin on the ``clk`` network is a clock-network site: the ``clk`` port,
  the clock buffers and inverters, the ``CLK`` and ``GCLK`` pins of the clock
  gates (``u_axi_clock_gate`` included), the clock pins of the flops, latches
  and SRAMs.
* Slow-to-rise and slow-to-fall at such a site are one fault. Every scan flop
  behind the site misses the capture pulse and keeps its value after launch.
* The fault is detected when a scan flop behind the site has a known capture
  value (D after its clock gate) that differs from its known value after
  launch, since that bit is unloaded unmasked. A flop behind a closed gate
  takes no capture pulse in either machine, so the ``axi_clk`` flops count
  only in patterns with ``axi_phase`` 1 in capture.
* A site with no scan flop behind it (SRAM clock trees, clock buffers left
  without load) is UB: nothing that misses the pulse is unloaded.
* For deterministic generation each scan flop gets a capture site, whose
  transition fault is the flop missing the capture pulse. A clock-network fault
  is targeted through the capture sites of the first eight flops behind it. UR
  needs a complete search on every flop behind the site, so a site with more
  flops can only abort.

For stuck-at these sites stay DC through the chain test. The clock-network
faults count in both transition coverages and have a line of their own in
``coverage.rpt``.

The other transition classes that remove faults from the denominator were
checked against the protocol in the same way:

* A primary input is held through launch and capture, so its transition
  faults are UB with the detail "primary input, held through launch and
  capture by the test protocol".
* Constants from ``rst_n``, ``trst_n``, ``tck``, ``tms``, ``tdi`` and
  ``scan_en`` are UT and name the port "held by the test protocol". The 17
  held flops in the ``clk`` domain are now proven to keep their setup value
  for every pattern (their capture input is the setup value under the
  constants alone), not only in the patterns generated.
* Transition patterns strobe no output. A site seen only at outputs is UB
  "observable only at primary outputs, which transition patterns do not
  strobe" (39,776 faults, mostly ``link_data`` and the tile output buffers).
* A data pin tied through ``clk`` (a gated clock used as data) pulses between
  launch and capture, which the two frames do not show. Its transition faults
  were UT and are now ND.

Generation
----------

* Every remaining fault is targeted. The time limit is gone, so a run repeats
  exactly (``ATPG_PODEM_SECONDS`` 0).
* PODEM keeps a journal of the values it changes and restores only those. It
  evaluates gates of up to six inputs from three-valued truth tables.
* A launch-off-capture test detects the stuck-at fault of the same value at
  the site in its capture frame. A stuck-at UR, UB or AX fault therefore bounds
  the transition fault at the same class (17,289 faults on the top).
* An input pin that shares its net with another input of its cell (the ECO
  cells ``AO332``, ``OA331`` and others with ``A2`` and ``A3`` on one net) is
  UR by a local proof when its stuck value never changes the cell's outputs.
  These were most of the stuck-at aborts.
* The abort limit is 100 backtracks. A transition fault that aborts is
  searched again with the capture activation ahead of the launch value, and
  what still aborts gets a second pass at 1,000 backtracks.
* For dynamic compaction, up to 64 later faults of the queue are searched at
  8 backtracks with a primary fault's cube fixed, and each test found grows
  the cube.
  The cubes of a batch of 192 faults are then merged where they agree
  (``axi_phase`` never 11), filled at random and fault-simulated with dropping.
* The random phase is 16 blocks of 64 patterns. Afterwards a reverse-order
  pass keeps a pattern only when it is the last to detect some fault, and a
  forward pass numbers each fault's first detecting pattern in the final order.

Runs
----

All runs use 6 threads pinned to cores 9 to 14, seed 1, the ``9_eco.v`` of
both levels, the chain definitions of ``views_eco`` and, for the top, the
setup constants of ``make test-setup-constants`` (``build/psim/test_setup.tsv``,
93 held elements). The tile has no storage outside its chains and reads the
header-only file of ``make atpg-setup``.

============================================================ ====================
Command                                                      Time, memory
============================================================ ====================
``make atpg LEVEL=mcast_top ATPG_CPUS=9-14``                 646 s, 1.5 GB
``make atpg LEVEL=mcast_tile ATPG_CPUS=9-14`` (twice)        55 s and 49 s, 0.2 GB
``make atpg-sample LEVEL=mcast_top ATPG_CPUS=9-14``          12 s after the build
``make atpg-check LEVEL=mcast_top ATPG_CPUS=9-14``           4.1 s
``make atpg-tests``                                          4 s
============================================================ ====================

=============================== ========== ========= ========= ========== ==========
Run                             Stuck-at   Stuck-at  Trans.    Trans.     Time
                                test cov.  patterns  test cov. patterns
=============================== ========== ========= ========= ========== ==========
Top, first production run       95.43%     6,598     84.72%    14,925     1,233 s
Top, ``make atpg`` (this code)  96.30%     2,090     92.93%    8,029      646 s
Tile, trial build, first code   98.77%     1,059     90.31%    3,179      172 s
Tile, ``make atpg`` (this code) 99.77%     445       99.15%    1,381      49 s
=============================== ========== ========= ========= ========== ==========

The first lines of ``build/atpg/mcast_top/coverage.rpt``::

    # generated by .../atpg run ... (command line shortened here)
    atpg mcast_top: 139432 cells, 41181 scan flops in 48 chains, 6 threads, seed 1, run time 643 s
    stuck-at: 1193734 faults (941605 collapsed), detected 1083893 (852328 collapsed), test coverage 96.30% (97.45% collapsed), fault coverage 90.80% (90.52% collapsed), patterns 2090 (446 random, 1644 deterministic)
    transition: 1193734 faults (926543 collapsed), detected 811944 (623468 collapsed), test coverage 92.93% (94.09% collapsed), fault coverage 68.02% (67.29% collapsed), patterns 8029 (193 random, 7836 deterministic)
    transition faults on scan-only pins (SO): 195686 (175406 collapsed), excluded from transition test coverage, kept in its fault coverage
    clock-network transition faults: 93642 (44011 collapsed), detected 89714, not detected 3928 (UB 1202, UR 80, AX 1864, SO 564, AB 218), kept in both transition coverages
    held storage whose capture input leaves its setup value: 0 in the patterns, 0 of 17 not proven for every pattern
    atpg mcast_top: stuck-at test coverage 96.30% fault coverage 90.80% patterns 2090, transition test coverage 92.93% fault coverage 68.02% patterns 8029

The first lines of ``build/atpg/mcast_tile/coverage.rpt``::

    # generated by .../atpg run ... (command line shortened here)
    atpg mcast_tile: 12390 cells, 4500 scan flops in 6 chains, 6 threads, seed 1, run time 48 s
    stuck-at: 116692 faults (98647 collapsed), detected 109462 (91486 collapsed), test coverage 99.77% (99.77% collapsed), fault coverage 93.80% (92.74% collapsed), patterns 445 (141 random, 304 deterministic)
    transition: 116692 faults (96109 collapsed), detected 81154 (67725 collapsed), test coverage 99.15% (99.16% collapsed), fault coverage 69.55% (70.47% collapsed), patterns 1381 (165 random, 1216 deterministic)
    transition faults on scan-only pins (SO): 20126 (18891 collapsed), excluded from transition test coverage, kept in its fault coverage
    clock-network transition faults: 10224 (4809 collapsed), detected 9704, not detected 520 (UB 124, UR 310, SO 58, AB 28), kept in both transition coverages
    held storage whose capture input leaves its setup value: 0 in the patterns, 0 of 0 not proven for every pattern
    atpg mcast_tile: stuck-at test coverage 99.77% fault coverage 93.80% patterns 445, transition test coverage 99.15% fault coverage 69.55% patterns 1381

Transition classes on the top, before and after:

=========== ========== ==========
Class       First run  This run
=========== ========== ==========
DT          711,982    811,944
UT          103,286    9,972
UB          42,918     44,118
UR          11,437     70,223
AX          42,629     47,307
AT          14         14
AA          612        868
SO          195,686    195,686
AB          61,980     13,434
ND          23,190     168
=========== ========== ==========

The clock-network faults (93,642, of which 89,714 detected) account for the
fall in UT. Of the 3,928 not detected, 1,864 are AX (clock pins of flops that
take SRAM read data: the BIST capture registers in ``u_test`` and the read
windows and ring of ``u_reader``), 1,202 UB
(no scan flop behind the site), 564 SO (the lockup latch clocks), 218 AB and
80 UR. The rise in UR comes from the stuck-at bound and the local proofs.

Where the aborted and undetected faults are
-------------------------------------------

From the units table of ``coverage.rpt`` (uncollapsed):

=================== ============ ==============
Unit                Stuck-at AB  Transition AB
=================== ============ ==============
``u_root``          0            4,288
``u_tile_*/top``    1,692        3,575
``u_axi_regs``      0            2,311
``top``             153          1,452
``u_tile_*/g_port`` 32           887
``u_ingress``       48           519
others              1            402
=================== ============ ==============

* The ECO cells of release 1.2 in the tiles (``eco_change_cell_*``) hold
  1,837 of the 1,926 stuck-at aborts and 3,870 of the 13,434 transition
  aborts, on the pins that share no net and so have no local proof. The ECO
  logic re-converges with the logic it patches, which is the likely reason
  that neither a test nor a proof is found within 1,000 backtracks.
* In ``u_root`` and ``u_axi_regs`` the transition aborts sit on AND-OR cells
  (``OA331`` and the like) and on the D pins of the skid buffer
  (``u_root.skid_values``, 512 faults). Their cause was not analysed further.
* The 168 ND faults are the clock-as-data sites above (130 in ``u_test``, 26
  in the top's own logic, 12 at the SRAM inputs of ``u_set0`` and ``u_set1``).
  No fault is left untargeted.

Repeatability
-------------

``make atpg LEVEL=mcast_tile ATPG_CPUS=9-14`` was run twice with the final
code (55 s and 49 s). ``faults.tsv`` (sha256 46cbd73757fd) and
``patterns.txt`` (547de4ed3f81) are byte for byte the same in both runs. The
batches, the merging, the random fill and the fault dropping follow the fault
order only, so the thread count does not enter the result either. A third run
on 4 threads (cores 9 to 12, 72 s) gave the same fault list and, apart from
the command in the first line, the same patterns.

Sample and quick check
----------------------

``make atpg-sample LEVEL=mcast_top`` (seed 1, written in the first line of
``sample.tsv``) passed on this run with 60 stuck-at and 25 transition DT faults,
each with its predicted failing unload bits, 25 stuck-at UT, UB or UR faults
and 25 DC faults. The sampler leaves the clock-network faults out of the
transition pool, since the bench's slow site (``tb/scan/mcast_fault_slow.sv``)
holds the value before the launch edge through both pulses, so it suppresses
the launch pulse as well and does not inject this model.

``make atpg-check LEVEL=...`` reads the Liberty, the netlists, the chain
definitions and the setup constants, traces every chain element and exits
nonzero at the first disagreement, so a planted netlist or chain file fails
it. On the top it took 4.1 s with ``make`` (the tile 1.8 s):

=================================================== ====== ==================================================
Input (``build/atpg/check/``)                       Exit   Message
=================================================== ====== ==================================================
clean inputs                                        0      ``atpg check mcast_top: PASS, 139432 cells, 48
                                                           chains, 41181 scan flops traced, setup constants
                                                           read``
netlist with one ``BUFx2_ASAP7_75t_R`` renamed      2      ``unknown cell (no Liberty cell of that name):
(``mcast_top_unknown_cell.v``)                             BUFx2_ASAP7_75t_Q``
chain lines 8 and 9 swapped                         2      ``...:8: cannot read chain line ... position 3 out
(``mcast_top_chains_swapped_lines.txt``)                   of order, 2 expected``
two instances swapped, positions kept               2      ``...:8: the netlist reaches
(``mcast_top_chains_swapped_instances.txt``)               u_axi_regs.write_data[5]$_DFF_P_, the chain names
                                                           u_axi_regs.write_data[6]$_DFF_P_``
one inversion flag flipped                          2      ``...:9: u_axi_regs.write_data[6]$_DFF_P_ has scan
(``mcast_top_chains_polarity.txt``)                        input polarity 1, the chain says 0``
=================================================== ====== ==================================================

The planted files are given as ``ATPG_TOP_NETLIST=...`` or
``ATPG_TOP_CHAINS=...``, and the logs are next to them.

Checks
------

``make atpg-tests`` runs the small netlist in ``tests/cases/atpg`` (a
consensus term, a tie cell, a clock gate, a lockup latch and a two-flop chain)
and passed 15 of 15 checks: 26 expected classes (six of them clock-network
faults, among them the first flop's clock pin, UR because its D comes from held
inputs only), stuck-at, transition and clock-network predictions, the quick
check on clean inputs, and the failures on an unknown cell, swapped and garbled
chain lines and a chain polarity that disagrees with the netlist. The class
check was seen to fail on a deliberately wrong expectation (kept as a test)
and the quick check on each planted input. The clock-network prediction check
was not seen to fail.

Weaknesses
----------

* The bench does not inject clock-network faults, so their predictions are
  checked only by the small case, not on the netlist bench.
* A clock-network site with more than eight scan flops behind it that no
  pattern detects stays AB (218 on the top), never UR.
* AX remains large (47,307 transition, 38,681 stuck-at faults) and is counted
  in both denominators. Most are in ``u_reader`` and on the buffers in front of
  the SRAM inputs (stuck-at: 14,394 "observed only at SRAM inputs" in the top's
  own logic), since the SRAM outputs are unknown in the model.
* The outputs are not strobed in transition patterns, so 39,776 faults are UB
  by the protocol rather than by the design.
* The retry at 1,000 backtracks takes 7.4 of the 11 minutes of the top and
  settles about 4,000 faults. A trial without it gave transition AB 17,504
  and 92.78% (stuck-at 96.26%) in 201 s.
* The patterns of this run were not simulated on the netlist bench here.
