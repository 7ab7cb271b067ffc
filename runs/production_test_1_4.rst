Production test of release 1.4
==============================

Release 1.4 keeps release 1.2's layout and release 1.3's protocol, and adds
memory patterns that write the six macros, read them back and capture the
read data (Specification, Production test). The faults that the patterns
leave are now classed by the constraint behind them, so a fault that only a
restriction of each pattern makes untestable counts against test coverage
(class AP). The details are in the records Memory patterns in the ATPG,
Fault classes of release 1.4 and Pattern simulation of the memory patterns.
This record puts the figures together.

Runs
----

Run test-2 is the ATPG at both levels on six threads (``make atpg
LEVEL=mcast_top ATPG_THREADS=6``, 1,238 s and 1.7 GB, then ``LEVEL=mcast_tile``),
``make atpg-sample``, ``make stil`` and ``make handoff-test`` on release
1.2's final netlists at the content of commit bfb5d72. Its test summary and
STIL excerpt are the ones committed in ``views/eco/mcast_top``. The pattern
simulation, the injected sample and the undetectable check then ran on its
outputs. Run v1.4, the release run (record Run v1.4, the release), repeated
every step with the same results, and its fault lists at both levels equal
run test-2's byte for byte.

=================================== ============================================= ========
Step (run test-2)                   Result                                        Time
=================================== ============================================= ========
``atpg LEVEL=mcast_top``            stuck-at 99.25%, 2,239 patterns; transition   1,238 s
                                    90.16%, 8,419 patterns
``atpg LEVEL=mcast_tile``           stuck-at 99.80%, 448 patterns; transition
                                    91.39%, 1,404 patterns
``atpg-sample``                     175 faults, seed 1                            19 s
``pattern-sim``                     PASS patterns 10658 mismatches 0 in both      1,125 s
                                    runs (new SRAM contents of X, and of random
                                    data), masked 6,400,797 in each
``fault-sample``                    PASS caught 150 of 150                        207 s
``undetectable-check``              PASS confirmed 40 of 40                       15 s
``stil``, ``handoff-test``          9,174,318 cycles, 91.592 ms, 110.72 MB        37 s
=================================== ============================================= ========

The pattern simulation, the injected sample and the undetectable check ran
on four cores beside the release run's layout, so their times are longer
than alone.

Coverage
--------

============================== ============ ============ ==================
Flat top                       Release 1.3  Release 1.4  Floor
============================== ============ ============ ==================
Stuck-at test coverage         96.30%       99.25%       98.0%
``u_reader`` stuck-at          55.07%       97.28%       95%
Transition test coverage       92.93%       90.16%       85%
Transition, release 1.3's      92.93%       88.55%
patterns under the new classes
Macro read data to the first   6.31%        33.34%       none
storage, transition
Stuck-at fault coverage        90.80%       93.59%
Transition fault coverage      68.02%       69.25%
Patterns                       10,119       10,658
Test time at 100 MHz shift     86.9 ms      91.6 ms
Data volume                    105.1 MB     110.7 MB
============================== ============ ============ ==================

The transition test coverage falls because 43,448 faults that release 1.3
left out of the denominator as UB are now AP and count against it. On
release 1.3's patterns the new classes give 88.55%, and the memory
transition patterns bring it to 90.16%.

The patterns are 2,090 stuck-at, 8,053 transition, 149 memory and 366
memory transition. A memory pattern takes five capture cycles (a dead cycle
and four pulses), so the test time grows by 5.3%, and the data volume by the
same amount:

    10,658 patterns x 858 shifts + 2,090 + 3 x 8,053 + 5 x 515 capture cycles
    + 72 setup + 858 final unload = 9,174,318 cycles, 91.592 ms

The tile alone, for reference, gives 99.80% stuck-at and 91.39% transition
test coverage with 448 and 1,404 patterns. The tile's 7,070 AP faults are on
its ports, which the top drives and observes through its own flops.

Classes
-------

Uncollapsed counts on the flat top (run test-2 against release 1.3's run
test-1):

===== ========= ========= ========== ==========
Class Stuck-at  Stuck-at  Transition Transition
      1.3       1.4       1.3        1.4
===== ========= ========= ========== ==========
DT    760,689   793,971   811,944    826,705
DC    323,204   323,202   0          0
UT    5,105     5,326     9,972      12,397
UB    669       419       44,118     2,030
UR    62,387    62,387    70,223     66,675
AP              93                   43,448
AX    38,681    5,411     47,307     34,842
AT    1,073     1,073     14         14
AA    0         0         868        868
SO    0         0         195,686    195,686
AB    1,926     1,852     13,434     11,069
ND    0         0         168        0
===== ========= ========= ========== ==========

UT, UB and UR leave the denominator, and SO leaves the transition test
coverage's. Every other class counts against test coverage. The moves
between classes and their reasons are in the record Fault classes of release
1.4. The two DC faults fewer are the SE pins of the two set clock gates, stuck
at 0. Those gates clock only the macros, so no chain runs through them and
the chain test cannot see the fault. Release 1.3 named chain 0 for every
fault on the ``scan_en`` tree, and now the lowest chain below the branch is
named, or none. Both faults are AP.

By unit (test coverage, uncollapsed):

===================== ========= ========= ========== ==========
Unit                  Stuck-at  Stuck-at  Transition Transition
                      1.3       1.4       1.3        1.4
===================== ========= ========= ========== ==========
``u_reader``          55.07%    97.28%    34.27%     69.20%
``u_root``            99.97%    99.97%    72.98%     82.78%
``u_axi_regs``        99.98%    99.98%    83.92%     83.52%
``u_ingress``         99.74%    99.74%    96.96%     92.43%
``u_packer``          99.98%    99.98%    99.88%     99.88%
``u_test``            76.47%    76.44%    0.99%      1.19%
top's own cells       80.04%    97.61%    70.13%     61.42%
macro pins            0.00%     49 to 86% 0.00%      0 to 23%
tiles                 99.03 to  99.07 to  97.36 to   85.15 to
                      100.00%   100.00%   99.93%     99.04%
===================== ========= ========= ========== ==========

The top's own cells and the tiles' glue lose transition coverage to AP (the
outputs that transition patterns do not strobe). ``u_root`` gains from the
memory patterns, since its skid buffer and extraction logic take their data
from the read windows. Its aborted transition faults fall from 4,288 to
2,712.

Memory patterns
---------------

The memory section of the coverage report (run test-2):

.. code-block:: text

   memory patterns: 149, faults detected only by them 33282, 33208 from AX, 74 from AB
   memory_transition patterns: 366, faults detected only by them 14815, 12412 from AX, 2403 from AB
   macro read data to the first storage: 15820 faults, detected 5200, test coverage 33.34%
   macro ce_in, we_in and addr_in pins, stuck-at: 92 of 120 undetected (AX 92)
   combinational logic driving those pins (SRAM input selection and address paths),
     stuck-at: 1520 of 2196 undetected (UT 158, AX 1362)
   u_reader set-select flops and the cells they drive, stuck-at: 5 of 406 undetected (UR 3, AX 2)
   held storage leaving its setup value in memory patterns: 0

The address, enable and set-select faults that stay undetected are these
lines. ``ce_in`` and ``we_in`` of every macro stay AX. A stuck-at-0 on either
leaves every read unknown. A stuck-at-1 on ``ce_in`` only turns an idle pulse
into a read whose good value is unknown, since the logic issues a write only
with the enable. A stuck-at-1 on ``we_in`` needs a write and two reads of one
word in four pulses, which the search did not find. 34 of the 48 address pin
faults of each polarity stay AX. The BIST side of the input selection is held
off by ``bist_active`` and is UT.

Samples
-------

The injected sample of run test-2 caught all 150 faults, each on exactly its
predicted bits (or, for a chain-test fault, on its chain):

============================================== ====== ======
Group                                          Drawn  Caught
============================================== ====== ======
Stuck-at DT, from every kind of pattern        75     75
Transition DT, from every kind of pattern      50     50
DC, the scan flush                             25     25
Among the DT above: detected by a memory       21     21
pattern in ``u_reader`` or the SRAM input
logic
Among the DT above: clock-network, injected    20     20
as a missed capture pulse (10 in the tree,
10 at a flop)
============================================== ====== ======

The fails of a fault now list apart the bits whose faulty value is
unknown to the ATPG (a flop that holds an unknown value through a missed
pulse, for example), which may fail either way in a four-state simulation.
They count as neither a detection nor a defect, and every fault needs at
least one sure fail.

The undetectable check proved all 40 drawn claims equal to the good design
in their capture cones, with the clock-network faults as a missed capture
pulse:

.. code-block:: text

   stuck-at UT 5 of 5326      transition UT 5 of 12397
   stuck-at UB 5 of 419       transition UB 5 of 2030
   stuck-at UR 10 of 62387    transition UR 10 of 66675
   UR shared-net 5 of 122844  UR stuck-at-bound 5 of 964   UR search 5 of 5254
   clock-network UB 5 of 1202 clock-network UR 5 of 80
   undetectable-check mcast_top: PASS confirmed 40 of 40

Not checked
-----------

- The search's untestable verdicts on the memory model are not used as a
  class, so the memory faults that stay undetected are AX or AB, never
  proven.
- 6,079 memory stuck-at and 28,565 memory transition targets aborted at 100
  backtracks without a retry. They limit the macro read data's transition
  figure to 33.34%.
- The aborted faults stay AB (1,852 stuck-at, 11,069 transition), with the
  causes found for a sample of each group (record Fault classes of release
  1.4).
- The macros are taken to behave as the testbench's models. That is an
  assumption about the macros (Specification, Production test), checked only
  against the testbench's models, not against a memory.
- The STIL was not read back by a STIL reader, and capture is simulated
  without timing, as in release 1.3.
