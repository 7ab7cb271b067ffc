Scan shift
==========

The scan bench holds ``scan_en`` high and shifts a pattern into every chain at
the same time at 100 MHz: 0011 repeats to fill the chain, a walking 1 and a
walking 0, each followed by one chain length and 24 bits, then 0011 again.
Bit *j* must come back at ``scan_out`` exactly the chain's length later, with
the chain's inversion. Any wrong or unknown bit fails the chain, and so does
a walking 1 that comes out after any other number of shifts.

``scripts/scan_chains.py`` takes the lengths and inversions from the chain
definitions that the stitch writes (``scan_chains.tsv`` beside each level's
results). It refuses a line it cannot read, positions out of order, an
inversion that disagrees with the count of flops before it (every ``SDFH``
drives the chain from ``QN``), and a chain count other than the level's scan
ports. A top chain *i* is its top segment followed by tile chain *i* mod 6,
since the top's file lists the top segment only.

Run
---

``make checks-sim`` at commit 553c7d4, on the same final netlists as the reset
record (tile ``6_final.v`` 2756d80a317b, top ``6_final.v`` fd48bf461f73).

========== ================= ============ ============== ============= =======
Level      Chain file         Chains       Flops a chain  Lockups       Result
========== ================= ============ ============== ============= =======
mcast_tile 1042f5bc9d6e       6            750            29            pass
mcast_top  c0dce85f1d2a       48           852 to 853     2 in the top  pass
                                                          segments, 48
                                                          at the tiles
========== ================= ============ ============== ============= =======

The top run shifted 4,319 times and the tile run 3,802 times. All 48 top
chains pass through their lockup latch into a tile, so the latches pass data
in the simulation. The tile chains return the pattern true, and the top
chains alternate, as their lengths are odd or even.

Seen to fail
------------

``scripts/netlist_fault.py --skip-flop CHAIN`` connects the scan input of the
flop after the middle of a chain to the scan input of the middle one, which
leaves that chain one flop shorter than its definition.

=============================================== =================================================================
Bad input                                       What the check printed
=============================================== =================================================================
Final tile, chain 2 one flop short              ``chain 2: 2294 wrong bits from shift 750, walking 1 out as 0
                                                after 749 shifts, defined length 750``
Final top, chain 29 one flop short              ``chain 29: 2604 wrong bits from shift 853, walking 1 out as 0
                                                after 852 shifts, defined length 853``
Chain file path that does not exist             ``no chain definition file``
Chain file with a line of three fields          ``checks_garbled_chains.tsv:4: cannot read '0 2 ...', 3 fields``
=============================================== =================================================================

Not checked
-----------

- The simulation has no delays, so it shows that every chain is connected
  and ordered as defined, not that the shift meets hold at the lockup latches
  or across clock branches. That is left to the shift mode's timing.
- The TAP is held in reset, so test mode is clear while shifting. The scan
  mode record covers a shift with test mode set. Capture is not simulated.
