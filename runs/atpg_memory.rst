Memory patterns in the ATPG
===========================

Release 1.3's patterns treat every SRAM read bit as an X source, which left
38,681 stuck-at and 47,307 transition faults AX on the top and ``u_reader`` at
55.07% stuck-at test coverage. Release 1.4 adds RAM-sequential patterns to the
project's ATPG on the same netlists. They use the ``memory`` and
``memory_transition`` capture procedures of the pattern file format: four
``clk`` pulses with ``scan_en`` low, 10 ns apart, or the last one 909 ps after
the third for a transition pattern.

Model
-----

The ATPG unrolls the capture into four frames. Frame 1 is the state after the
load, and each pulse captures the next frame's state.

* The macros follow the bench's fakeram models. At a pulse that reaches the
  macro's ``clk`` pin, a read returns the word at the address before the
  pulse (the old word also when it writes), a write overwrites the word, and a
  pulse with ``ce_in`` low makes the read data X. Without a pulse the read
  data and the words hold.
* Every word is unknown at frame 1, since the shift writes the macros. A word
  is known only when an earlier pulse of the same capture wrote it. The read
  data of a pulse is built from the earlier writes, latest first, each a
  multiplexer on its write strobe and address compare, with X at the bottom.
  A select at X gives X unless both data inputs agree.
* The set clock gates, ``axi_phase`` (one value per pulse) and the held
  storage are modelled in every frame as before, and the primary inputs hold
  their value through the four frames.
* A stuck-at fault is present in all four frames, in the fault simulation and
  in PODEM. PODEM searches once for each frame in which the fault can be
  activated, cheapest first, so that a dead activation objective in one frame
  does not end the search. The unwritten words are X constants that are never
  an objective.
* A transition fault of a ``memory_transition`` pattern is present at pulse 4
  only, with the frame-3 value as its launch condition. ``axi_phase`` is never
  1 at both pulse 3 and pulse 4. A clock-network fault misses pulse 4.

Generation
----------

The release 1.3 stuck-at and transition sets are generated first and are left
exactly as they were. The faults that they leave AX, then AB and ND, are then
targeted with ``memory`` patterns and the transition faults with
``memory_transition`` patterns. Generation keeps the release 1.3 scheme, with
PODEM at 100 backtracks, dynamic compaction, merging in batches of 192, a
random fill, fault simulation with dropping over every remaining target and
reverse-order compaction. A fault changes class only when a kept pattern
detects it. The search's untestable verdicts on the memory model are counted
in the report but never used as a class.

Runs
----

Every run used 6 threads pinned to cores 0 to 5, seed 1, the ``9_eco.v`` of
both levels and the top's 93 setup constants. The machine carried other jobs.

======================================================= ====================
Command                                                 Time, peak memory
======================================================= ====================
``make atpg LEVEL=mcast_top ATPG_CPUS=0-5`` (twice)     1,360 s and 1,329 s, 1.7 GB
``make atpg LEVEL=mcast_tile ATPG_CPUS=0-5`` (twice)    78 s and 87 s, 0.2 GB
``make atpg-tests``                                     31 of 31 cases pass
======================================================= ====================

About 700 s of the top's second run is the release 1.3 part (643 s in release
1.3's record), 240 s is the memory stuck-at search and 367 s the memory
transition search.

=========================================== =========== ===========
Top                                         Release 1.3 With memory
                                                        patterns
=========================================== =========== ===========
Stuck-at test coverage                      96.30%      99.18%
``u_reader`` stuck-at test coverage         55.07%      96.74%
Transition test coverage                    92.93%      94.57%
Stuck-at AX (uncollapsed)                   38,681      6,274
Transition AX (uncollapsed)                 47,307      35,173
Clock-network transition AX                 1,864       1,150
Patterns                                    10,119      10,594
``memory`` patterns                                     137
``memory_transition`` patterns                          338
=========================================== =========== ===========

The memory section of ``build/atpg/mcast_top/coverage.rpt``::

    memory patterns: 137, faults detected only by them 32476, 32407 from AX, 69 from AB; 6980 targets, 271 tests, 50 proven untestable on the memory model, 6659 aborted at 100 backtracks, 239.5 s search, 1.1 s compaction
    memory_transition patterns: 338, faults detected only by them 14375, 12134 from AX, 2241 from AB; 29568 targets, 504 tests, 269 proven untestable on the memory model, 28795 aborted at 100 backtracks, 366.5 s search, 0.7 s compaction
    u_reader stuck-at test coverage without memory patterns 55.07%, with them 96.74% (34872 faults)
    macro read data to the first storage (...): 15820 faults, detected 4975, test coverage 31.90% (6.31% without memory patterns)
    macro ce_in, we_in and addr_in pins, stuck-at: 92 of 120 undetected (AX 92)
    combinational logic driving those pins (SRAM input selection and address paths), stuck-at: 1518 of 2196 undetected (UT 148, AX 1370)
    u_reader set-select flops and the cells they drive, stuck-at: 5 of 406 undetected (UR 3, AX 2)
    held storage leaving its setup value in memory patterns: 0

Most detections come from the random fill and the fault simulation around a
few hundred PODEM tests. Once one cube writes a word and reads it back, the
whole 128-bit word is known in the reader, and the filled pattern detects many
other reader faults. The fault set of the macro read path is every transition
fault on a pin from a macro's ``rd_out`` through combinational cells up to and
including the first flop, latch or port.

The tile has no macro. Its memory patterns (3 and 49) detect 136 faults that
release 1.3 had aborted, because four frames give the search more sequential
depth.

Checks
------

* The release 1.3 patterns and every class but the new detections repeat
  exactly on both levels: the first 10,119 patterns of the top's file and the
  first 1,826 of the tile's are equal to release 1.3's, and the only changed
  lines of ``faults.tsv`` are AX or AB turned DT.
* The second run of each level gave the same ``patterns.txt`` and
  ``faults.tsv`` as the first, byte for byte.
* The pattern simulation with the memory capture procedures ran all 475 memory
  patterns of the top on the final netlist with no mismatch, with the macro
  words and read registers overwritten after each load by X and by random data.
* The injected-fault run caught 16 of 16 faults first detected by memory
  patterns on exactly the predicted scan cells: 7 stuck-at and 5 transition
  faults drawn at random, and 4 clock-network faults at ``u_reader`` flops.
* The memory case of ``make atpg-tests`` (one 256x32 macro fed from four-flop
  shift registers) checks hand-written patterns against the model: a write
  then a read of the same word, a read of an unwritten word (X), an idle macro
  (X), a write and a read in one pulse (old word), a closed clock gate (hold)
  and an overwrite. An expectation from the kit's OR model and a pattern
  without its write pulse must fail, and do.

What stays open
---------------

* ``ce_in`` and ``we_in`` of every macro stay AX. The SRAM input selection
  asserts the write only with the enable, so ``ce_in`` stuck-at-1 only turns
  an idle pulse into a read whose good value is X. ``ce_in`` and ``we_in``
  stuck-at-0 leave every read unknown. ``we_in`` stuck-at-1 needs a write and
  two reads of one word within four pulses, which the search did not find.
* 34 of 48 ``addr_in`` faults of each polarity stay AX. They need two writes
  of different data to addresses one bit apart before the read.
* The macro read path is at 31.90% transition test coverage. A launch needs
  two known reads of different words at pulses 2 and 3, so two earlier writes,
  and 28,795 memory transition targets aborted at 100 backtracks.
* 1,518 of the 2,196 stuck-at faults in the logic that drives ``ce_in``,
  ``we_in`` and ``addr_in`` stay undetected. This cone includes the BIST side
  of the input selection, which ``bist_active`` holds off, and the
  figure has not been broken down further.
* The three-valued model is pessimistic where a write strobe or an address bit
  is X, and the stuck-at faults on the macros' ``clk`` pins are not modelled
  in the memory frames.
* The run takes about 23 minutes on 6 threads.

After the merge
---------------

The figures above come from the memory patterns alone, on release 1.3's
classes. With the fault classes of release 1.4 (record Fault classes of
release 1.4), the corrected tie rule leaves more transition faults to
target, so the release 1.3 transition set becomes 8,053 patterns, and the
memory sets become 149 and 366 patterns. Run test-2 gives 99.25% stuck-at
(``u_reader`` 97.28%), 90.16% transition with AP counted against it, and
33.34% on the macro read path (record Production test of release 1.4).
