Production test of release 1.3
==============================

Release 1.3 adds production patterns to release 1.2's layout. The protocol is
in the Specification (section Production test), the ATPG in the record ATPG
on the release 1.2 netlists, the pattern simulation and the injected sample
in the record Pattern simulation, test setup and injected faults, the proofs
of the undetectable claims in the record Undetectable-fault check, and the
timing of ``scan_en`` in the record Scan enable timed in shift. This record
gives the run that put them together and the faults that stay undetected.

Run test-1
----------

Run test-1 is ``make test-eco ATPG_THREADS=6 SHARDS=8 PSIM_JOBS=8
FAULT_JOBS=4`` on release 1.2's final netlists (run eco-lock's build, whose
``9_eco`` DEFs equal run v1.2b's) at the content of commit 66905a2. It took
18 min 7 s and passed every step.

============================== ========================================================= =========
Step                           Result                                                    Time
============================== ========================================================= =========
``test-setup-constants``       93 cells outside the chains, 64 at 0, 29 at 1, none X     3 s
``atpg LEVEL=mcast_top``       stuck-at 96.30% test coverage, 2,090 patterns; transition 605 s
                               92.93%, 8,029 patterns
``atpg LEVEL=mcast_tile``      stuck-at 99.77%, 445 patterns; transition 99.15%, 1,381   45 s
``atpg-sample``                135 faults, seed 1                                        33 s
``pattern-sim``                PASS patterns 10119 mismatches 0 masked 5899543           4 min
``fault-sample``               PASS caught 110 of 110                                    5 min
``undetectable-check``         PASS confirmed 25 of 25                                   10 s
``stil``, ``handoff-test``     8,709,209 cycles, 86.946 ms, 105.11 MB                    3 min
============================== ========================================================= =========

The ATPG's outputs were byte for byte those of the run before it on six
threads (patterns ``6d9fc46d``, fault list ``c814fae6``, MD5), so the
committed coverage summary in ``views/eco/mcast_top`` follows from the
netlists. The coverage summary of the flat top:

.. code-block:: text

   atpg mcast_top: stuck-at test coverage 96.30% fault coverage 90.80% patterns 2090,
     transition test coverage 92.93% fault coverage 68.02% patterns 8029
   transition faults on scan-only pins (SO): 195686 (175406 collapsed), excluded from
     transition test coverage, kept in its fault coverage
   clock-network transition faults: 93642 (44011 collapsed), detected 89714, not detected 3928
   held storage whose capture input leaves its setup value: 0 in the patterns,
     0 of 17 not proven for every pattern

Of the sample, all 60 stuck-at and 25 transition faults that the ATPG calls
detected failed in their named pattern on exactly the predicted unload bits
and outputs, each injected at its one instance (a tile fault in a renamed
copy of the tile), and all 25 chain-test faults failed the scan flush on the
named chain. The 25 proven-undetectable faults (23 redundant, 2 tied) were
each proved equal to the good design in their capture cone, with the cell
functions taken from the kit's Verilog models.

The faults left
---------------

Faults not detected, by class, on the flat top (uncollapsed, stuck-at and
transition):

===== ========= ========== ===============================================================
Class Stuck-at  Transition Cause
===== ========= ========== ===============================================================
UR    62,387    70,223     redundant by proof, most of them ECO and repair cells with two
                           inputs on one net, and the transition faults bounded by a
                           stuck-at proof at the same site
UB    669       44,118     blocked: no path to a scan cell, or seen only at an output,
                           which transition patterns do not strobe, or a clock branch
                           with no scan flop behind it
UT    5,105     9,972      tied by a setup constant or by the protocol (held inputs)
AX    38,681    47,307     behind an SRAM's unknown read data: the reader's datapath
                           (``u_reader``, 55% stuck-at test coverage), the BIST compare
                           logic and the SRAM inputs
AT    1,073     14         in the TAP domain, held by the stopped ``tck``
AA    0         868        ``axi_clk`` to ``axi_clk`` paths, which two pulses cannot test
SO    0         195,686    scan-only pins, outside transition test coverage
AB    1,926     13,434     aborted at 1,000 backtracks
ND    0         168        data pins fed from the clock, which pulse between launch and
                           capture
===== ========= ========== ===============================================================

Only UT, UB and UR leave the test coverage's denominator. AX, AT, AA, AB and
ND count against it.

Not checked
-----------

- Clock-network transition faults are detected by the ATPG's model of a
  missed capture pulse, which the injected sample cannot reproduce on the
  netlist, so they are left out of the sample.
- The STIL was written from the same protocol table as the bench and was
  not read by a STIL reader.
- The 13,434 aborted transition faults were not analysed further. About 29%
  are in the tiles' ECO cells, and most of the rest in ``u_root`` and
  ``u_axi_regs``.
- Capture is simulated without timing (the cell models with ``-nospecify``),
  so the at-speed figure rests on the timing of the capture mode at sign-off.
