Scan mode through a shift
=========================

Test mode reaches the core only through the test control register, which the
synchronized ``rst_n`` clears. If the reset synchronizer, or the register
itself, were in a chain, a shift that leaves zeros in it would assert the
synchronized reset with ``rst_n`` high and end test mode in mid-pattern. The
stitch leaves these flops out, and the scan shift record shows that the chains
match their definitions, but that bench holds the TAP in reset, so test mode is
clear while it shifts. The scan mode bench (``tb/scan/mcast_scan_mode.sv``,
``make scan-mode``) shifts with test mode set.

The bench runs the top's final netlist with the tile's, from unknown, with
``clk`` at 100 MHz throughout and ``tck`` at 50 MHz:

- ``rst_n`` is released with ``trst_n`` held low for 20 more cycles, so the
  test control register sees the TAP in reset.
- SCAN_MODE is loaded with 1 through the TAP and read back. A BIST request is
  then made, which the idle block must refuse because test mode is set. The
  refused bit of BIST_STATUS must read 1.
- ``tck`` stops and, with ``scan_en`` high and ``rst_n`` and ``trst_n`` high,
  every chain shifts 855 zeros and then 855 ones (the longest chain). Each
  chain's ``scan_out`` must give back the zeros with the chain's inversion.
- With ``scan_en`` still high, ``tck`` runs again, SCAN_MODE must read 1, and a
  second BIST request must again be refused.

The refused bit is the port view. The test control register clears it with
the synchronized reset and sets it only for a request that it takes, and it
takes none until the TAP is reset again, so the bit reads 1 after the shift
only if the register kept its state. The bench also watches three flops of the
netlist at every change during the shift (the last stage of ``u_reset_sync``,
``tap_valid`` and ``test_mode`` of ``u_test.u_test_ctrl``).
``scripts/netlist_probes.py`` finds them by name before the run and fails the
check if any one is missing or matches more than one instance.

Run
---

``make scan-mode THREADS=4`` at commit 1982ba3, on the final top netlist
(87274b0af5c3) with the final tile netlist (2756d80a317b) and the chain files
74c8c0eedcb1 (top) and 1042f5bc9d6e (tile). The 48 chains hold 854 to 855
flops.

.. code-block:: text

   cycle 83: SCAN_MODE loaded with 1, test_mode 1
   cycle 189: BIST_STATUS 10000000 before the shift
   cycle 1903: 48 chains shifted 855 zeros and 855 ones, test_mode 1, synchronized reset never asserted
   cycle 2041: BIST_STATUS 10000000 after the shift, test_mode 1
   SCAN_MODE mcast_top PASS

================================= ================ =============== ==========
Netlist                           Synchronized     BIST_STATUS     Result
                                  reset in shift   after shift
================================= ================ =============== ==========
Final top                         never asserted   10000000        pass
Reset synchronizer in chain 29    asserted from    00000000        fail
                                  shift 6
================================= ================ =============== ==========

Each run took 3 to 4 s of wall time, compilation included.

Seen to fail
------------

``scripts/netlist_fault.py --scan-reset-sync CHAIN`` splices the six stages of
``u_reset_sync`` into the middle of a chain, as a stitch that missed its
exclusion would. The first stage takes the chain's data while ``scan_en`` is
high (an inverter and an OR gate in front of its tie-high), and the flop after
the splice takes the last stage's ``QN`` as its scan input. Outside shift the
synchronizer works as before, so reset and the TAP access before the shift are
unchanged. Both cases are in ``make checks-selftest``, which passed with all
14 cases.

======================================= ====================================================================
Bad input (self-test case)              What the check printed
======================================= ====================================================================
Reset synchronizer in chain 29          ``synchronized reset went to x at shift 5 and was asserted from
                                        shift 6, 892 shifts in all, with rst_n high``

                                        ``tap_valid cleared at shift 6``, ``test mode cleared at shift 6``

                                        ``BIST_STATUS 00000000 after the shift, the request was not
                                        refused, so test mode was lost``

                                        (``top_reset_sync_scanned``)
Watched flop not in the netlist         ``netlist probes: no instance u_reset_sync.stages[6] with pin QN``
                                        (``scan_mode_probe_missing``)
======================================= ====================================================================

The damaged netlist also fails on chain 29 itself (``855 wrong bits at
scan_out from shift 854, defined length 854``), since the chain grew by six
flops. Stage 5 goes unknown one shift before it goes low, because the chain
held unknown data ahead of the splice when the shift began.

Not checked
-----------

- Capture is not simulated. ``scan_en`` stays high from the first shift to the
  last TAP read.
- The simulation has no delays, so it does not show that test mode and the
  synchronized reset are free of glitches at the shift clock.
- Only the reset synchronizer was put into a chain. A scanned ``trst_n`` or
  ``bist_select`` synchronizer could only set ``tap_valid`` or raise a request,
  which test mode refuses, and neither was injected. A scanned ``tap_valid``
  or ``test_mode`` flop would show on the watched flops and in the refused bit,
  but that was not injected either.
- ``make checks-sim`` was not run as a whole, because the synthesized
  netlists are not in this build. The top's reset check (RTL and final) and
  all 13 BIST runs were run again after the TAP driver moved to its own
  include, and they pass.
