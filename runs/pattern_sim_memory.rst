Pattern simulation of the memory patterns
=========================================

Release 1.4 adds two capture procedures that write and read the six macros
inside the capture, ``memory`` (stuck-at) and ``memory_transition``
(launch-off-capture at the last two pulses). The pattern bench
(``tb/scan/mcast_scan_patterns.sv``) applies them to the final netlists of
release 1.2 with the bench's macro models, which overwrite on a write, return
the old word and give X when idle. The STIL writer emits the same cycles from
``scripts/pattern_protocol.py``.

Memory capture cycles
---------------------

Both procedures start with one dead cycle of 10 ns with ``scan_en`` low and no
pulse, in which the inputs take the pattern's values. ``axi_phase`` changes at
the start of each cycle, while ``clk`` is low, and the dead cycle repeats the
first value.

=================== ============================== =====================================
Cycle               ``memory``                     ``memory_transition``
=================== ============================== =====================================
Dead cycle          10 ns, no pulse                10 ns, no pulse
Pulse 1             10 ns, rise at 5 ns            10 ns, rise at 5 ns
Pulse 2             10 ns, rise at 5 ns            10 ns, rise at 5 ns
Pulse 3             10 ns, rise at 5 ns            5,455 ps, rise at 5 ns (launch)
Pulse 4             10 ns, outputs strobed at      909 ps, rise at 454 ps (capture)
                    4 ns, rise at 5 ns
=================== ============================== =====================================

The third cycle of ``memory_transition`` is cut to 5,455 ps, so that pulse 3
comes 10 ns after pulse 2 and pulse 4 comes 909 ps after pulse 3, with the
same 455 ps high time as the pulses of a transition pattern. The unload
follows pulse 4. In the STIL this is the waveform table ``memory_launch``,
and the procedures are ``capture_memory`` and ``capture_memory_transition``.

An injected transition fault is held from 354 ps before the launch edge
(pulse 3 here, the first pulse in a transition pattern) to 346 ps after the
capture edge, as before. A transition fault on the clock network is injected
as a missed capture pulse. ``mcast_fault_clock`` follows its site until
100 ps into the capture cycle, then holds that value through the capture
pulse and lets go 1 ns into the first unload cycle, when ``clk`` is low
again, so that the release makes no edge.

Macro contents in two runs
--------------------------

The shift writes chain data into the macros, since their enables are not
gated by ``scan_en``, and it is the same data in every run. A bit that
wrongly reads a word written only by the shift would therefore pass any
number of runs. After the last shift of each load the bench overwrites every
word of all six macros and every read register:

- run ``unknown`` writes X into every bit,
- run ``random`` writes random data, seeded by ``PSIM_SEED`` with the shard's
  number, so that every word, shard and run differs.

Only the words written inside the capture then agree between the runs.
``make pattern-sim`` runs every shard in both runs from one compiled cache,
with the time-out from the shard's pattern count as before, and reports each
run and both together. Each deposit is read back at once, and the verdict
fails unless 1,536 words were deposited for every pattern. The injected-fault
runs take unknown contents.

Seen to fail
------------

``make pattern-sim-memory-selftest`` makes 24 memory patterns (12 of each
kind) with random loads, except that the packer's two value write enables are
loaded with 1, its write set, word index and write addresses and the
reader's set and read addresses with 0. The first pulse therefore writes
address 0 of both value banks of set 0, and the later pulses can read it
back. Each pattern is recorded alone in both runs, and the unknown run's
values are taken as expected: 967,455 of 988,344 unload bits are known. The
good copy must pass both runs, and every bad copy must fail.

=================================== ========================================= ===========================================================
Bad input                           Runs unknown / random                     First mismatch
=================================== ========================================= ===========================================================
every macro write enable held low   FAIL 984 / FAIL 524                       ``pattern 2 chain 40 index 763 expected 1 seen x``
(``-DMACRO_WRITE_BROKEN``)
macro models that OR the write      FAIL 492 / FAIL 266                       ``pattern 2 chain 40 index 764 expected 1 seen x``
into the old word
(``tb/scan/mcast_fakeram_or.sv``)
one read bit expected that only     FAIL 1 / PASS 0                           ``pattern 0 chain 0 index 750 expected 1 seen x``
run ``random`` knew
=================================== ========================================= ===========================================================

The good copy passed both runs with 20,889 masked bits in each. The third
case shows that the deposit lands: the bit is unknown only because the word
it reads was not written in the capture, and run ``random``, whose seed gave
the expected value, passes it. These expected values come from the bench
itself, so the self-test proves the mechanics, not the ATPG's predictions.

The shift self-test (``make pattern-sim-selftest``) now records run
``unknown`` and runs each case in both runs. With unknown macro contents its
good copy masks 2,628 bits a run, where the shift's contents left 1,736, and
the injected-fault self-test detects 16 of its 23 DT sites, where it detected
17, since one site was seen only through a word that the shift had written.

Sampled faults
--------------

The ATPG's sampler (``predict`` with ``sample``) draws disjoint pools. A pool
with fewer faults than asked stops it, and ``--sample-quota POOL=N`` sets
another size for a development run.

=================================================== ======
Pool                                                Faults
=================================================== ======
stuck-at DT, other                                  60
transition DT, other                                25
DC                                                  25
DT by a memory pattern, in ``u_reader`` or in the   20
cone that drives the macros' ``ce_in``, ``we_in``,
``addr_in`` and ``wd_in``
clock-network transition DT behind more than one    10
flop (buffers, gates, tile clock pins)
clock-network transition DT at one flop             10
UT, UB (stuck-at)                                   5 each
UR by proof kind (``shared-net``,                   5 each
``stuck-at-bound``, ``search``), stuck-at where
the kind has 5, else transition
=================================================== ======

The cone behind the macro inputs is traced back through combinational cells
to storage and ports: 9,915 pins, 636 of them at the macros. The fault
injection finds a clock-network site itself, from the cell and pin, following
buffers, inverters and clock gates forward to a storage, gate or macro clock
pin, and the report counts the clock-network and memory-pattern faults and
fails below 20 of each.

Runs
----

Every run was on the top netlist and tile netlist of release 1.2 at the
content of this work, pinned to four cores (``taskset -c 6-9``), with four
simulator jobs at most. The release 1.3 files are the copies of run test-1
(patterns ``6d9fc46d``). The first memory set is the memory ATPG's first
flat-top run (10,594 patterns, ``a5d856d46cf2``, first 12 digits of MD5),
whose first 10,119 patterns are byte for byte release 1.3's, followed by 137
``memory`` and 338 ``memory_transition`` patterns.

=============================================================== ========================================================= ==========
Command                                                         Result                                                    Wall time
=============================================================== ========================================================= ==========
``make pattern-sim SHARDS=4 PSIM_JOBS=4``, release 1.3          PASS in both runs: patterns 10119 mismatches 0 masked     19 min 9 s
                                                                5899543, 15,542,784 words deposited in each run
``make pattern-sim PATTERN_FIRST=10119 PATTERN_COUNT=475        PASS in both runs: patterns 475 mismatches 0 masked       2 min 21 s
SHARDS=1 PSIM_JOBS=2``, first memory set                        404785, 729,600 words deposited in each run
``make pattern-sim SHARDS=4 PSIM_JOBS=4``, first memory set     PASS in both runs: patterns 10594 mismatches 0 masked     18 min 38 s
                                                                6304328, 16,272,384 words deposited in each run
``make pattern-sim PSIM_LEVEL=mcast_tile SHARDS=2``, release    PASS in both runs: patterns 1826 mismatches 0 masked 0,   25 s
1.3's tile set                                                  no macro, 0 words deposited
``make pattern-sim-memory-selftest``                            PASS, four cases                                          2 min 35 s
``make fault-sample FAULT_JOBS=2``, release 1.3 with            PASS caught 130 of 130, 20 clock-network faults exact     4 min 19 s
a clock-network sample
``make fault-sample FAULT_JOBS=2``, first memory set            FAIL caught 149 of 150: every memory-pattern and          5 min 6 s
                                                                clock-network fault exact, one DC fault on the
                                                                wrong chain
``make fault-sample FAULT_JOBS=2``, six clock-network faults    FAIL caught 5 of 6, one tree fault with 25 fails seen     32 s
first detected by ``memory_transition`` patterns                as x beside its 4 predicted ones
``make pattern-sim-selftest PSIM_JOBS=2``                       PASS, six cases                                           2 min 32 s
``make fault-sample-selftest``                                  PASS, good sample 19 of 19, bad sample 15 of 20 with      2 min 21 s
                                                                defects for exactly the five wrong predictions
``make stil``, ``make handoff-test``, release 1.3               10,119 patterns, 8,709,209 cycles, 86.946 ms, 105.11 MB   75 s
``make stil``, first memory set                                 10,594 patterns, 9,119,134 cycles, 91.041 ms, 110.05 MB   65 s
=============================================================== ========================================================= ==========

.. code-block:: text

   shards finished in 1099 s
   pattern-sim mcast_top (run unknown): PASS patterns 10119 mismatches 0 masked 5899543 macro words deposited 15542784
   pattern-sim mcast_top (run random): PASS patterns 10119 mismatches 0 masked 5899543 macro words deposited 15542784

Release 1.3's patterns mask every bit that depends on a macro, so both runs
mask the same bits and pass, as they must. The bench was still being changed
while that run went on (the clock-network window was added, which does
nothing without an injected fault), so its random run may have compiled a
later bench than its unknown run. The run of the whole first memory set,
whose first 10,119 patterns are release 1.3's, was made on the committed
bench in both runs, after every other change to it. The first memory set passed both runs whole, and its 475 memory patterns
passed again as a slice of their own. Since the deposit makes each pattern
independent of what earlier patterns wrote, the slice, which starts after its
own setup, checks those patterns as they would run after the others on the
tester.

The clock-network sample was drawn by the sampler of this work from release
1.3's fault list, with the memory and UR proof-kind pools set to 0 because
that list has neither. Its first injection gave 4 defects of 20 clock faults
(``2 fails seen, 1 predicted ... (2 fails seen as x)``). The held copy started
as X, and at the opening of the window the site glitched through X, which the
flop took as an edge. The copy now follows the site while the window is
closed. After the fix the 10 tree sites (up to 79 predicted fails, such as
``u_tile_1/g_port[1].u_port.u_fifo.g_entry[5].u_entry_gate.u_icg/CLK``) and
the 10 single-flop sites all failed on exactly their predicted bits.

The sample of the first memory set was drawn by the same sampler from that
set's fault list (UR proof-kind pools at 0). All 20 faults detected by memory
patterns (15 stuck-at, 5 transition, in ``u_reader`` and on buffers in the
macro input cone) failed on exactly their predicted bits, with up to 13
fails, and so did the 20 clock-network faults. One chain-test fault failed:

.. code-block:: text

   722902  sa0  u_tile_3/scan_enable_leaf_255/A  DC  chain
     DEFECT chain test failed on chains [23], predicted [0]

The fault list gives every chain-test fault on the scan enable tree the
detail ``0 scan-enable``, chain 0 whatever chains the branch reaches (5,198
such faults in release 1.3's list as well). The fault is caught by the chain
test, so its class holds, but the named chain is wrong. Release 1.3's
sample drew no such fault. This is left to the ATPG's class code.

No sampled clock-network fault was first detected by a memory pattern, so we
took four leaf and two tree faults first detected by ``memory_transition``
patterns and their fails from the ATPG's ``predict``. Five failed exactly at
pulse 4. The sixth did not:

.. code-block:: text

   1206235  stf  clkbuf_leaf_96_clk/Y  DT  10259
     DEFECT 29 fails seen, 4 predicted, missing [], extra [15:767 15:768 15:770 16:775 ...]
     (25 fails seen as x)

Every predicted fail was seen. The 25 extra ones are reader flops behind the
branch whose value after pulse 3 was unknown, because pulse 3 read a word
not written in the capture, and whose good value after pulse 4 is known. A
missed pulse 4 leaves the unknown value in them. The ATPG's missed-pulse
model lists a flop only when it toggles between two known values, so it
predicts none of them. On the tester these bits would fail or pass by chance.
The check keeps them as a defect, and the ATPG should either list them or mask
them in such patterns.

Since then the ATPG lists such bits apart, with the suffix ``:u`` (faulty
value unknown), for every fault. The injected sample accepts either result
there and still needs every other predicted fail and no fail outside the
list. The same fault then passed with all 25 bits seen as x (6 of 6 of these
clock faults caught), and the scan enable faults name the lowest chain below
their branch. Run test-2 caught 150 of 150, the undetectable check with the
UR proof kinds confirmed 40 of 40 (record Production test of release 1.4).

The UR proof-kind pools were drawn once from a development fault list of the
new classes (``shared-net:``, ``stuck-at-bound:`` and ``search:``, where the
sampler drops the colon): 5 UT, 5 UB and 5 of each proof kind, the
``stuck-at-bound`` ones transition faults. That sample was not injected or
proved here.

Not checked
-----------

- The clock-network pools draw from every clock-network DT fault, and with
  the first memory set none of the 20 drawn came from a memory pattern. Six
  were run by hand (above).
- The macro models of the bench are not changed (they are kept equal to the
  locked copies). An X on ``we_in`` or on an address bit during a write
  leaves the memory unchanged in them, where the protocol treats it as
  unknown. The bench can then know a bit that the ATPG masks, which can only
  hide a mismatch, never make one.
- The hand-made memory patterns force flops by name and chain position from
  the chain definitions. Only their effect (known read bits that fail with
  the writes held low) shows that the positions are right.
- The STIL was not read back by a STIL reader.
