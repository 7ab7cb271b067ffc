Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it (area and pins against the floorplan, timing budgets across the
boundary and the corners, the clock and power plans, and the design's own
hazards) and reported only faults they could show with a failing case. Each
fault below was fixed in the plan, which is now the Specification. A second
review of the reset and test changes found four more cases.

A run marked planned does not exist yet. No entry here claims a result, and
the results are recorded in the run records as the runs are made.

First review
------------

==== ======================================== ======== ============================================ ==================================
No.  Failing case                             Severity Fix                                          Covered by
==== ======================================== ======== ============================================ ==================================
1    Set A (mask 0x0020) drains at one packet Serious  Sets drain in fill order. A slow core        test=slow_core (planned)
     in 8 cycles behind a slow core 5, while           throttles its group, later sets wait, and
     FULL set B (mask 0x000F) waits about              ingress stops once both sets are occupied.
     3,600 cycles and ingress stops. A slow            The root counts stall cycles per core
     core throttles more than the sets                 (STALL[n]).
     addressed to it.
2    An output axi_phase toggling every 909   Serious  axi_phase is an input from the chip's clock  test=registers, accesses in both
     ps cannot meet an AXI-sized budget, and           controller and enables the gate that makes   phases and in the first axi_clk
     a fabric with its own 550 MHz divider             axi_clk. It takes the general port budget.   cycle after reset (planned).
     cannot take its phase from an output.                                                          Sign-off timing of axi_phase in
                                                                                                    all modes (planned).
3    Credits that a core sends one cycle      Serious  One link_ready per link, low in reset and    test=reset, rst_n alone in
     before the tile leaves reset are lost,            rising 16 cycles after it. The core sends    mid-tile and credits in the cycle
     and after a reset of the block alone the          its buffer depth after each rise.            of the rise, then full rate
     counter restarts at 0. The link can then                                                       (planned)
     deadlock.
4    The units add up to about 15,800 cells   Serious  The depth is at least 6 and is set within 6  Tile's first synthesis, cell and
     at depth 8 and 18,800 at depth 12, and            to 12 at the first synthesis to come nearest flop counts per unit with the
     FIFO_DEPTH alone cannot reach 22,000,             22,000. Beyond that the planned size is      depth chosen, in runs/ (planned)
     and each entry adds about 2,400 flops to          corrected, not padded or cut. Chain counts
     the chains.                                       follow the depth.
5    With a two-cycle reader bubble, a        Serious  The reader fetches the next set's first      test=latency, dense start, sparse
     17-byte first packet and the tail flit,           bitmap word during the current drain. A flit start and a 17-byte residue before
     the first flit lands in cycle 10 and the          leaves in the cycle after its eighteenth     the last packet (planned).
     drain takes N + 9. A second aligner               byte. The drain counts the tail flit (N + 8, test=workload, FIGURE
     stage would break both. A sparse start            or N + 9 when the tile ends in two flits),   drain_overhead_cycles.
     cannot form a flit in 10 cycles at all.           and the 10-cycle bound applies to starts
                                                       whose first three packets hold 18 bytes.
6    A link sender gated by its credits or    Serious  The synchronized reset holds the functional  Four-state reset simulation,
     flits gets no clock edge in reset, and            clock gates open, the axi_clk gate excepted  scripts/reset_xsim, from an
     its counter and link_valid stay unknown.          (case B2).                                   all-unknown start (planned)
7    Power-up with trst_n high leaves the TAP Serious  Test mode and BIST selection reach the core  scripts/reset_xsim with the TAP
     flops at random values, which could hand          only through the clk-domain test control     left unreset and only rst_n
     the SRAMs to BIST in normal operation.            register, which rst_n clears and tap_valid   applied, then normal traffic
                                                       qualifies. trst_n must come with the         (planned)
                                                       power-on reset.
8    A BIST start during traffic returns      Serious  BIST is granted only with CTRL.ENABLE clear  test=tap_bist, a start during
     march data as packets, and groups taken           and both sets EMPTY, and is otherwise        traffic and then with the block
     during BIST are lost while the count              refused (ERROR.BIST_REFUSED). During BIST    idle (planned)
     advances.                                         ingress and drains stop. Afterwards both
                                                       sets are EMPTY and ERROR.CONTENTS_LOST is
                                                       set.
9    With the value macros unrotated the top  Serious  The top's first floorplan tries the turned   Top's first floorplan with the
     is about 630 by 170 um (3.7:1), and 5:1           row and checks pin access and the supply     turned SRAM row, its first global
     leaves 56 um below the tiles. Turned              connection. It is kept if clean, otherwise   and detailed route, pin access and
     R90, the pins sit where a via's M4                the macros stand unrotated at about 3.7:1    grid reports in runs/ (planned)
     enclosure meets the macro's M4                    and the aspect is recorded as missed with
     obstruction.                                      its cause.
10   Back-to-back short tiles lose one or two Minor    The bitmap prefetch of finding 5.            test=short_tiles, sustained rate
     cycles at each set switch, which gives                                                         (planned)
     97% of full rate at 64 groups and 89% at
     16.
11   BIST cannot open the set clock gates,    Minor    The set gates open while BIST is active.     test=tap_bist, all six flags pass
     whose test enable is scan_en and whose                                                         on the RTL (planned). BIST through
     functional enables are off while both                                                          the TAP on the final netlist
     sets are EMPTY.                                                                                (planned).
12   At-speed capture can run axi_clk at 1.1  Minor    The axi_clk gate has no reset term (case     Sign-off timing in capture with
     GHz through the reset term that holds             B2), and the reset term of the top's other   axi_clk at 1.818 ns (planned)
     its gate open.                                    gates is masked in test mode.
13   Test mode cannot pass a scanned          Minor    Test mode is static, comes from a register   Sign-off crossings and exceptions
     synchronizer.                                     that scan leaves out, takes case analysis in in all modes (planned)
                                                       the test modes and has a static crossing
                                                       entry with its reason.
14   The tile will not stay at 58% once scan  Minor    The tile is sized from the scan netlist plus Floorplan check script on the
     flops (about 5 points) and repair are             10% for the tree and hold buffers.           placed tile (planned)
     added.
15   The IR split starves the top. The kit's  Minor    0.5% in the tile and 1.9% in the top, still  Sign-off ir at both levels
     own figures show a block's internal drop          2.4% at peak, which is 3% at 1.25 times      (planned)
     near 0.2% and a top's over 1.3% at 50 um          peak.
     bumps.
==== ======================================== ======== ============================================ ==================================

Second review
-------------

The second review covered the reset, clock gate and scan changes that the
first one caused. Its four cases led to the rules for ``link_ready``, the
``axi_clk`` gate, the non-scan flops and the restart of the activation buffer
that the Specification gives under Flow control, Clocks and clock gates, Scan
and Resets.

==== ======================================== ======== ============================================ ==================================
No.  Failing case                             Severity Fix                                          Covered by
==== ======================================== ======== ============================================ ==================================
B1   A reset of the block alone in            Serious  When link_ready falls, the core discards its test=reset, rst_n alone with full
     mid-traffic restarts the tile's counter           buffered flits and pending credit pulses and core buffers, the bench's core
     at 0 while the core still holds flits,            returns no credit for them. link_ready rises model checking for overrun
     so the buffer depth that the core                 16 cycles after the reset ends, longer than  (planned)
     returns after link_ready rises gives the          the link's round trip, and a pulse counts
     tile more credits than the core has free          only while link_ready is high.
     slots.
B2   The reset term holds the axi_clk gate    Serious  The axi_clk gate has no reset term. Its      test=registers, accesses in the
     open. The AXI flops are then clocked at           enable is axi_phase and its test enable      first axi_clk cycle after reset
     each clk edge in reset, off the fabric's          scan_en. The synchronized reset is stretched (planned). scripts/reset_xsim, AXI
     edges, and a transfer at the end of               (two stages plus four) so that each AXI flop outputs known after reset
     reset is sampled at an edge that the              sees at least two axi_clk edges in reset.    (planned).
     fabric never made.
B3   Scan data shifted through the reset      Serious  The reset synchronizer and the synchronizers Scan shift simulation through all
     synchronizer resets the test control              that feed the test control register are left chains on the final netlist
     register and clears test mode during              out of scan, with the TAP flops and the      (planned)
     shift.                                            register.
B4   After a reset in mid-tile the activation Serious  CTRL.ENABLE is 0 after reset, and software   test=reset, rst_n in mid-tile
     buffer goes on with the rest of its               restarts the activation buffer at the first  followed by the restart sequence,
     tile, and the block stores that                   group of a layer tile before it sets ENABLE. checking that the next tile is
     remainder as a whole layer tile.                  A group offered when the reset came belongs  whole and carries tag 0 (planned)
                                                       to no stored tile.
==== ======================================== ======== ============================================ ==================================

Other runs
----------

The outcomes where requests meet, rules R1 to R21 of the Interface note
(section Requests that meet), are covered by test=registers, test=limits and
the two random runs (test=random with seed=1 and seed=2), all planned except
test=random, which is in the testbench. Flat timing across both levels, with
the tile's port budgets from the Specification, covers the split of the period
between the levels (planned).

Each counterexample of the protocol models (Specification, section Protocol
models) is to become a bench case on the RTL (planned).
