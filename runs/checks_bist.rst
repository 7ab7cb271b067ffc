Memory BIST through the TAP
===========================

The BIST bench resets the top with ``rst_n`` and ``trst_n``, holding
``trst_n`` 30 cycles past ``rst_n`` so that the test control register sees the
TAP in reset. It then loads BIST_START with 1 and reads BIST_STATUS every 600
``clk`` cycles until done is set, at most ten times. The status must read
refused 0, done 1 and the expected pass flags, and the ``STATUS`` register must
agree over AXI (BIST selected, done and the same six flags). The bench then
loads BIST_START with 0 and expects both sets EMPTY, ``ERROR.CONTENTS_LOST``
set, BIST_REFUSED clear, and done and the flags held.

The SRAMs are the bench's variants in ``tb/bist``. With ``+sram_fault=NAME``
the macro whose instance path holds NAME keeps bit 0 of word 0x5A at 1 on
every write (at 0 with ``+sram_stuck=0``), and ``+expect_fault=NAME`` tells
the bench which flag must drop.
The bench fails when the fault plusarg matches no macro or more than one.

Run
---

``make bist-netlist`` within ``make checks-sim`` at commit 553c7d4, on the
final top netlist (fd48bf461f73) with the final tile netlist (2756d80a317b),
the same files as in the reset record. BIST_START was updated at cycle 393,
and every run read done on its third status read, at cycle 3573.

=================== ============ ========================== ==========
Macro with a fault  BIST_STATUS  Pass flags (5 down to 0)   Result
=================== ============ ========================== ==========
none                01111111     111111                     pass
``u_set0_value0``   01111110     111110                     pass
``u_set0_value1``   01111101     111101                     pass
``u_set0_bitmap``   01111011     111011                     pass
``u_set1_value0``   01110111     110111                     pass
``u_set1_value1``   01101111     101111                     pass
``u_set1_bitmap``   01011111     011111                     pass
=================== ============ ========================== ==========

Each macro gave the same status with its cell stuck at 0 as with it stuck at
1, so every fault drops its own flag only, in the macro order of the
``STATUS`` register. All 13 runs pass, the end state included.

Seen to fail
------------

=============================================== ============================================================
Bad input                                       What the check printed
=============================================== ============================================================
``u_set1_bitmap`` faulty, bench told of none    ``BIST_STATUS 01011111, expected 01111111``
No fault, bench told ``u_set0_value1``          ``BIST_STATUS 01111111, expected 01111101``
Run limited to 0.1 s                            ``BIST mcast_top: FAIL, timed out after 0.1 s``
=============================================== ============================================================

Not checked
-----------

- Only one stuck cell at a time is injected. Coupling and address faults are
  not tried.
- A refused start and a run cut short are not part of this bench.
- The SRAM models are behavioural. The kit has no layout or timing view of
  the macros beyond an abstract one, so nothing here says that the march
  meets timing at 1.1 GHz.
