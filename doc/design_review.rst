Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it (area and pins against the floorplan, timing budgets across the
boundary and the corners, the clock and power plans, and the design's own
hazards) and reported only faults they could show with a failing case. Each
fault below was fixed in the plan, which is now the Specification. A second
review of the reset and test changes found four more cases.

The last column names the run that covers each case. A bench run is named by
its plusargs in ``designs/mcast_top.json``, and all ten passed on the RTL of
f886674 (``make bench``). The other runs are in the run records. Where a run
covers a case only in part, or a case is still open, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Set A (mask 0x0020) drains at one packet in 8 cycles behind a slow
       core 5, while FULL set B (mask 0x000F) waits about 3,600 cycles and
       ingress stops. A slow core throttles more than the sets addressed to
       it.
     - Serious
     - Sets drain in fill order. A slow core throttles its group, later sets
       wait, and ingress stops once both sets are occupied. The root counts
       stall cycles per core (``STALL[n]``).
     - ``+test=slow``, which also checks that ``STALL`` rises for the slow
       core only. It failed in the tile's sign-off run (tile-2-signoff) on the
       RTL of 5ee60f5 and passes on f886674.
   * - 2
     - An output ``axi_phase`` toggling every 909 ps cannot meet an AXI-sized
       budget, and a fabric with its own 550 MHz divider cannot take its
       phase from an output.
     - Serious
     - ``axi_phase`` is an input from the chip's clock controller and
       enables the gate that makes ``axi_clk``. It takes the general port
       budget.
     - ``+test=registers`` and ``+test=reset``, which makes the first
       accesses after reset in both phases of ``axi_phase``. Timing of
       ``axi_phase`` in every mode is open until the top's sign-off passes.
   * - 3
     - Credits that a core sends one cycle before the tile leaves reset are
       lost, and after a reset of the block alone the counter restarts at 0.
       The link can then deadlock.
     - Serious
     - One ``link_ready`` per link, low in reset and rising 16 cycles after
       it. The core sends its buffer depth after each rise.
     - ``+test=reset``: ``rst_n`` alone in mid-traffic, credits offered while
       ``link_ready`` is low, each held core getting exactly its buffer
       depth, then a restart at full rate.
   * - 4
     - The units add up to about 15,800 cells at depth 8 and 18,800 at depth
       12, ``FIFO_DEPTH`` alone cannot reach 22,000, and each entry adds about
       2,400 flops to the chains.
     - Serious
     - The depth is at least 6 and is set within 6 to 12 at the first
       synthesis to come nearest 22,000. Beyond that the planned size is
       corrected, not padded or cut. Chain counts follow the depth.
     - The tile synthesis sweep (``make depth-sweep`` on 5ee60f5). Depth 12
       comes nearest, and the tile is then about 44% of the planned size
       (9,665 cells). The planned size is corrected and nothing was added.
       An entry adds 310 flops, not 2,400. The 194,000 cells of the
       requirements stay missed.
   * - 5
     - With a two-cycle reader bubble, a 17-byte first packet and the tail
       flit, the first flit lands in cycle 10 and the drain takes *N* + 9. A
       second aligner stage would break both. A sparse start cannot form a
       flit in 10 cycles at all.
     - Serious
     - The reader fetches the next set's first bitmap word during the current
       drain. A flit leaves in the cycle after its eighteenth byte. The drain
       counts the tail flit (*N* + 8, or *N* + 9 when the tile ends in two
       flits), and the 10-cycle bound applies to starts whose first three
       packets hold 18 bytes.
     - ``+test=latency`` (dense start, sparse start, a 17-byte residue before
       the last packet, and a dense tile right behind it) and
       ``+test=workload`` (``FIGURE drain_overhead_cycles`` 8). In part: the
       bench counts from the ports and does not see a cold set's bitmap read,
       which leads the first value read by one cycle since 73ff41a (two
       before). Counted from the bitmap read, a drain that ends in a tail
       flit takes *N* + 10, at the limit.
   * - 6
     - A link sender gated by its credits or flits gets no clock edge in
       reset, and its counter and ``link_valid`` stay unknown.
     - Serious
     - The synchronized reset holds the functional clock gates open, the
       ``axi_clk`` gate excepted (case B2).
     - The four-state reset check, cases a and c, on the RTL, the
       synthesized and the final netlists of both levels (reset record).
   * - 7
     - Power-up with ``trst_n`` high leaves the TAP flops at random values,
       which could hand the SRAMs to BIST in normal operation.
     - Serious
     - Test mode and BIST selection reach the core only through the
       ``clk``-domain test control register, which ``rst_n`` clears and
       ``tap_valid`` qualifies. ``trst_n`` must come with the power-on
       reset.
     - The four-state reset check, case b (TAP left unreset, only ``rst_n``,
       then traffic), on the top's RTL and netlists. ``+test=tap`` checks that
       BIST needs a new ``trst_n`` after ``rst_n`` alone.
   * - 8
     - A BIST start during traffic returns march data as packets, and groups
       taken during BIST are lost while the count advances.
     - Serious
     - BIST is granted only with ``CTRL.ENABLE`` clear, both sets EMPTY and
       ``act_ready`` low, and is otherwise refused
       (``ERROR.BIST_REFUSED``). During BIST ingress and drains stop.
       Afterwards both sets are EMPTY and ``ERROR.CONTENTS_LOST`` is set.
     - ``+test=tap``: a start during traffic is refused, a start in test mode
       is refused, and a run with the block idle ends with the sets EMPTY.
       In part: a request that meets the first cycle in which ENABLE reads 0
       is not in the bench. The ``act_ready`` term of the grant (9efb2c7) is
       checked by an assertion at the top that no group enters the packer
       while ``bist_active`` is high.
   * - 9
     - With the value macros unrotated the top is about 630 by 170 um
       (3.7:1), and 5:1 leaves 56 um below the tiles. Turned R90, the pins
       sit where a via's M4 enclosure meets the macro's M4 obstruction.
     - Serious
     - The top's first floorplan tries the turned row and checks pin access
       and the supply connection. It is kept if clean, otherwise the macros
       stand unrotated and the aspect is recorded as missed with its cause.
     - Run top_turned_row: the turned row failed pin access (1,218 SRAM pins
       without an access point) in every variant, and run
       top_upright_standin reached every pin upright. The macros stand
       upright, and the outline is 611.28 by 176.58 um, 3.46:1 (run
       release-2). The 5:1 aspect is missed with that cause.
   * - 10
     - Back-to-back short tiles lose one or two cycles at each set switch,
       which gives 97% of full rate at 64 groups and 89% at 16.
     - Minor
     - The bitmap prefetch of finding 5.
     - ``+test=short``: tiles of 64 groups run at 97% and tiles of 16 groups
       at 91% of the ingress rate on f886674 (89% on 8e6face), not full
       rate. Open. A set's round trip takes 4 cycles more than its fill and
       drain, one for the bitmap read and three between its last read and
       the next tile's first write (Specification, Rate of back-to-back
       tiles), so a tile of *N* groups takes *N* + 2 cycles. A trace of
       ``+test=short`` on the RTL of e38ead4 matched every row of that
       cycle table for tiles of 16 groups (closing group taken in cycle 788,
       last read issued in 808, next group taken in 809, its write registers
       loaded in 813), with ``act_ready`` low for 4 cycles at every other
       switch and 36 cycles for two tiles.
       ``+test=back_to_back`` measures the rate at the ingress for tiles of
       1, 2, 16 and 64 groups and fails when a run loses more than 2 cycles
       a switch (record ``runs/bench_rate.rst``).
   * - 11
     - BIST cannot open the set clock gates, whose test enable is
       ``scan_en`` and whose functional enables are off while both sets are
       EMPTY.
     - Minor
     - The set gates open while BIST is active.
     - ``+test=tap`` on the RTL, with all six flags and a failing macro of
       each kind, and the BIST check through the TAP on the final netlists,
       where each of the six macros with a stuck cell drops its own flag only
       (BIST record).
   * - 12
     - At-speed capture can run ``axi_clk`` at 1.1 GHz through the reset
       term that holds its gate open.
     - Minor
     - The ``axi_clk`` gate has no reset term (case B2), and the reset term
       of the top's other gates is masked in test mode.
     - Open. Sign-off timing of the top in ``capture`` with ``axi_clk`` at
       1.818 ns has not passed yet. The tile, which has no ``axi_clk``,
       passed ``capture`` in run tile-2-signoff.
   * - 13
     - Test mode cannot pass a scanned synchronizer.
     - Minor
     - Test mode is static, comes from a register that scan leaves out, takes
       case analysis in the test modes and has a static crossing entry with
       its reason.
     - In part. The scan stitch leaves the test control register out, and
       the tile's sign-off found no crossing (run tile-2-signoff). The top's
       sign-off crossings check has not passed yet.
   * - 14
     - The tile will not stay at 58% once scan flops (about 5 points) and
       repair are added.
     - Minor
     - The tile is sized from the scan netlist plus 10% for the tree and hold
       buffers.
     - ``make check-layout`` on the placed tile (tile CI record), 50.9% placed
       and 53.3% routed in run tile-2.
   * - 15
     - The IR split starves the top. The kit's own figures show a block's
       internal drop near 0.2% and a top's over 1.3% at 50 um bumps.
     - Minor
     - 0.5% in the tile and 1.9% in the top, still 2.4% at peak, which is 3%
       at 1.25 times peak.
     - Sign-off ``ir`` at the bumps: tile 0.25%, top 1.47% on VDD and
       1.00% on VSS (run release-2, an estimate on the SRAMs' typical
       views). The top needed M8 and M9 pairs at an eighth of the bump
       pitch, after 2.09% with pairs at a quarter (run release-1).

Second review
-------------

The second review covered the reset, clock gate and scan changes that the
first one caused. Its four cases led to the rules for ``link_ready``, the
``axi_clk`` gate, the non-scan flops and the restart of the activation buffer
that the Specification gives under Flow control, Clocks and clock gates, Scan
and Resets.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A reset of the block alone in mid-traffic restarts the tile's counter
       at 0 while the core still holds flits, so the buffer depth that the
       core returns after ``link_ready`` rises gives the tile more credits
       than the core has free slots.
     - Serious
     - When ``link_ready`` falls, the core discards its buffered flits and
       pending credit pulses and returns no credit for them.
       ``link_ready`` rises 16 cycles after the reset ends, longer than the
       link's round trip, and a pulse counts only while ``link_ready`` is
       high.
     - ``+test=reset``, whose cores discard their flits at the fall and check
       for overrun, and the flow-control model, whose ``CORE_DROPS_CREDITS``
       and ``READY_WAITS`` variants fail as they should.
   * - B2
     - The reset term holds the ``axi_clk`` gate open. The AXI flops are then
       clocked at each ``clk`` edge in reset, off the fabric's edges, and a
       transfer at the end of reset is sampled at an edge that the fabric
       never made.
     - Serious
     - The ``axi_clk`` gate has no reset term. Its enable is ``axi_phase``
       and its test enable ``scan_en``. The synchronized reset is stretched
       (two stages plus four) so that each AXI flop sees at least two
       ``axi_clk`` edges in reset.
     - ``+test=reset``, which holds an AXI read and write valid through the
       release in both phases and checks the cycle in which each is taken,
       and the four-state reset check, whose AXI ready and valid outputs are
       known and low from the second ``axi_clk`` edge of reset.
   * - B3
     - Scan data shifted through the reset synchronizer resets the test
       control register and clears test mode during shift.
     - Serious
     - The reset synchronizer and the synchronizers that feed the test
       control register are left out of scan, with the TAP flops and the
       register.
     - The scan mode check (``make scan-mode``) on the final top netlist,
       which sets scan mode through the TAP and shifts zeros and then ones
       through all 48 chains with ``rst_n`` high. The synchronized reset
       stays high, test mode stays set and a BIST request is still refused
       after the shift. With the reset synchronizer spliced into chain 29 the
       check fails (scan mode record). The scan shift check shows that the
       chains match their definitions (scan shift record).
   * - B4
     - After a reset in mid-tile the activation buffer goes on with the rest
       of its tile, and the block stores that remainder as a whole layer
       tile.
     - Serious
     - ``CTRL.ENABLE`` is 0 after reset, and software restarts the activation
       buffer at the first group of a layer tile before it sets ENABLE. A
       group offered when the reset came belongs to no stored tile.
     - ``+test=reset``: ``rst_n`` alone in mid-tile, then the restart
       sequence, with the next tiles checked against the reference model.

Set hand-off review
-------------------

The derivation of the rate of back-to-back tiles (Specification, Rate of
back-to-back tiles) was reviewed against the RTL by tracing a switch between
two tiles of 16 groups. Its cycle table, the round trip of 2\ *N* + 4 cycles
and the bench figures held. One case was found in the reasons given for
keeping the RTL as it is.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``CTRL.ENABLE`` cleared 60 cycles into a tile of 300 groups holds
       ``act_ready`` low for 100 cycles inside the tile, as the Interface
       note requires. The derivation stated that ``act_ready`` stays high to
       the end of a tile once its first group is taken, and took that as the
       reason why a hold at the packer input could not remove the three idle
       edges.
     - Minor
     - The Specification now says that ``act_ready`` falls inside a tile only
       for ``CTRL.ENABLE``, never to wait for a set. A hold at the packer
       input would add that wait as a new cause, which is an interface
       change, so no RTL change follows and finding 10 stays open.
     - ``+test=limits`` (ENABLE cleared and set again in mid-tile, no group
       taken while it is clear), passed on the RTL of e38ead4.

Set switch review
-----------------

The set switch without idle cycles (Specification, Sets and the hand-off
between packer and reader) changes the architecture after RTL freeze, so it
was reviewed in the same way. Cases S1 to S5 were found in the planned change
before the Specification was written and shaped it. The later cases were
worked cycle by cycle through the Specification and the Interface note of
afeeab6 and through the RTL of the change. Cycle numbers follow the
Specification's tables: *c* is the cycle in which the closing group of a tile
for set A is taken, *d* = *c* + 4 its first value read, *r* its last read and
*r*\ ′ the last read after the root stops the reader.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At one group a cycle the set that drains next is still filling, so its
       bitmap macro is written at every other edge and at the closing edge.
       An early read of word 0 either waits for the closing write, which puts
       a population count from the macro output into the value read address
       within one cycle (*N* = 3: word 0 read at edge *e* + 1, packet 2's
       address due at *e* + 2), or reads a set that still fills.
     - Serious
     - The packer keeps each tile's first bitmap word and hands it to the
       reader with the set's turn to FULL. The reader's own bitmap reads of a
       set start at word 1, together with its first value read.
     - The assertions ``start_fetches_word_1``, ``read_of_draining_set0``
       and ``read_of_draining_set1`` run in every bench run, and the 1-, 2-
       and 3-group parts of ``+test=back_to_back`` hold every take, read and
       flit to its derived cycle (run bench-eb1fb59, Back-to-back tile rate
       record).
   * - S2
     - For tiles of 1 to 3 groups an early take comes before the set's drain
       starts. If ``CTRL.ENABLE`` is then cleared, no drain starts, and the
       taken groups are neither stored nor counted, against the rule that a
       cleared enable lets only a drain under way finish.
     - Medium
     - A tile's first group is taken early only once the set's drain has
       started, with at most four of its reads left. A reader stopped by the
       root then holds the ingress through ``act_ready`` (the hold). A set's
       round trip is max(2\ *N*, *N* + 4) cycles, so full rate holds from 4
       groups, and 1 to 3 groups run at 40%, 67% and 86%.
     - The ENABLE trials of ``+test=switch``: 80 trials with 1- and 4-group
       tiles, a 16-group tile before 1-group tiles and tail-ending tiles,
       each kind clearing ENABLE between three cycles before a drain start
       and its last read at least once; every tile is sent whole or waits
       whole, and an open tile's groups sit in a FILLING set with
       ``COUNTn`` equal to them (run bench-eb1fb59).
   * - S3
     - If a set's state, tag and count start when the port takes a tile's
       first group, the last packets of the draining tile leave with the next
       tile's tag (*N* = 16: packets 14 and 15), and the set goes from
       DRAINING to FILLING and then EMPTY while the new tile is in flight.
     - Medium
     - A tile's set state, tag and count start at its first packer write.
       ``COUNTn`` reads 0 and ``STATUS`` shows EMPTY while the tile's first
       groups are in the ingress pipeline.
     - In part. The tag of every packet is checked on its flits in every
       run, ``+test=back_to_back`` included, and the long holds of
       ``+test=switch`` read ``STATUS`` (one set DRAINING, the other FULL)
       and both ``COUNTn`` (run bench-eb1fb59). No run reads ``STATUS`` or
       ``COUNTn`` while a set is claimed and still shows EMPTY.
   * - S4
     - The aligner takes no packet in the cycle in which it sends a tail
       flit, so at full rate each tile that ends in one costs the aligner a
       cycle. With 2-group tiles of 10-byte packets, tile *m*'s first flit
       reaches the port 9 + *m* cycles after its first read, and the FIFO's
       spare entries fill until the root stops. The 10-cycle bound and the
       *N* + 10 drain break.
     - Serious
     - The packer hands the reader a tail mark with the first bitmap word,
       set when (*B* mod 18) + *L* > 18, and the reader issues nothing in the
       cycle after the last read of a marked tile. Such tiles take
       max(*N* + 1, (*N* + 4) / 2) cycles back to back.
     - The tail-ending parts of ``+test=back_to_back`` (2, 4, 16 and 64
       groups of 10-, 10-, 14- and 11-byte packets) hold each first flit to
       its derived cycle, the 10-cycle bound and the drain to *N* + 10, and
       give 66%, 80%, 94% and 98% (run bench-eb1fb59). In the directed
       simulation below, a copy without the idle cycle gave 9 + *m* for
       tile *m*, up to 16, and drains of up to *N* + 16.
   * - S5
     - The hold is a new cause for ``act_ready`` to fall inside a tile, which
       the activation buffer sees at the port.
     - Medium
     - Every new cause for ``act_ready`` to fall inside a tile is stated with
       its exact cycles in the Interface note and the integration notes.
     - The Interface note (9b4140e) gives both causes with their cycles, and
       the integration notes name them and point to it. In part by the hold
       trials of ``+test=switch`` (stops of 1, 3 and 48 cycles): the monitor
       holds ``act_ready`` low in one unbroken stretch from the cycle in
       which the next tile's first packet reaches the packer input, after
       exactly three groups, no longer than the stop, and the tile must close
       right after it (run bench-eb1fb59). The cycle in which the hold ends
       is judged only through that close, not at the port itself.
   * - S6
     - A drains 8 packets and B is FULL. The next tile for A has 6 groups,
       and the root stops the reader for 10 cycles inside A's last three
       reads. Its first group is taken in *r* − 2 while A is DRAINING, and
       ``act_ready`` is low from *r* + 1 to *r* + 10 inside the tile. The
       Interface note still says that ``act_ready`` is low while the next set
       to fill is not EMPTY, and lists no hold. With a 1-group tile instead,
       the set reads FULL 14 cycles after the group is taken, against R14
       and the Timing relations (8 cycles). R7 and R21 lack the claim.
     - Medium
     - The Interface note gives the claim, both take rules, the hold with its
       cycles (low from *t* + 3 to *r*\ ′, high in *r*\ ′ + 1), ``STATUS``
       and ``COUNTn`` during a claim, the BIST grant with both sets
       unclaimed, and R14 as 8 cycles plus the cycles of a hold. The
       integration notes' ``act_ready`` rows and BIST steps follow (9b4140e).
     - The hold trials of ``+test=switch``, with ``STATUS`` and both
       ``COUNTn`` read inside each hold of 24 cycles or more (run
       bench-eb1fb59). R14 is judged only through the first flit after each
       close, as before.
   * - S7
     - Back-to-back tiles that end in a tail flit take *N* + 1 cycles each
       (16 groups whose last packet holds 14 values, *B* mod 18 = 6: 94.1%),
       and about half of sparse tiles end in one. Tiles of 1 to 3 groups run
       at 40% to 86%. ``signoff/pending`` and the README still give release
       1.0's cause and figures, and the Specification opens its rate section
       with full rate from four groups.
     - Medium
     - The ``short_tile_rate`` entry and the README row carry the new
       figures and causes (the *N* + 4 round trip, the aligner's tail
       cycle), and the rate section says that full rate from four groups
       holds for tiles that do not end in a tail flit. The rate section is
       corrected in ff64865. The pending entry and the README row are still
       release 1.0's.
     - The bench measures the rates (run bench-eb1fb59, goals in the top's
       configuration), and the ``short_tile_rate`` entry and the README row
       carry them with their causes (905e019).
   * - S8
     - The take rule judges the set that the fill pointer names in cycle
       *t*. In the cycle of a closing group that is the set just closed,
       which is claimed, so read as written no tile could follow another at
       once, against the rule's own cycle table. After a hold, ``act_ready``
       is said to be high again in *r*\ ′ + 1, but a tile that closed among
       the early groups leaves the port waiting for B, which is claimed until
       its first read in *r*\ ′ + 1.
     - Minor
     - The rule names the set that the fill pointer names after the edge
       that ends cycle *t*, and ``act_ready`` is high in *r*\ ′ + 1 unless
       the port then waits for a set, ENABLE or BIST (ff64865). The RTL of
       eaf93ba already judged the other set after a closing group and kept
       ``act_ready`` low in that case.
     - In part. Every back-to-back part takes each tile's first group in the
       cycle after the previous close, and the mixed part's two 1-group
       tiles leave both sets FULL (run bench-eb1fb59). A hold that ends with
       the port waiting for a claimed set has no bench case.
   * - S9
     - ENABLE is cleared by a write whose handshake is at ``axi_clk`` edge
       *H*. A first group for EMPTY set 0 is taken at edge *H* + 1 (R21), and
       the set turns FILLING at *H* + 4. A ``STATUS`` read issued after the
       write handshake, with the response still open, has its handshake at
       *H* + 4 and returns both sets EMPTY. Release 1.0 showed FILLING from
       *H* + 1. A BIST start that follows is refused.
     - Minor
     - The BIST steps of the integration notes read ``STATUS`` only after
       the write response of the ENABLE clear, so that the read's handshake
       is at least six ``clk`` edges after the write's, and a start inside
       the window is refused because both sets must be unclaimed (9b4140e,
       eaf93ba). ``STATUS`` keeps the state of the tile that the packer
       writes.
     - In part. The BIST trials of ``+test=switch`` take one to three groups
       around the cycle in which ``CTRL.ENABLE`` first reads 0 and update a
       start from 5 cycles before to 4 after it, 27 trials: every request is
       refused and the groups are in a FILLING set (run bench-eb1fb59). A
       ``STATUS`` read four edges after the write, which returns both sets
       EMPTY with set 0 claimed, is seen only in the directed simulation.
   * - S10
     - The Specification's Protocol models section still lists "the first
       group of a tile waits for an EMPTY set" as a checked rule, which the
       early take breaks by design, and no model covers the claim, the hold
       or the hand-off of the first bitmap word.
     - Medium
     - The set pipeline model takes the claim, both take rules, the hold and
       the tail-mark cycle, with a stopped root as a free input, and the
       section is written again from its run. The Protocol models
       subsection now describes that model (a5e35e0).
     - The set pipeline model of ad14e83 in ``make model``, whose variants
       fail without each rule. It has no backlog cycle.
   * - S11
     - The Interface note (9b4140e) said that BIST cannot start inside a
       tile because it needs ``CTRL.ENABLE`` clear. ENABLE can be cleared
       inside a tile (R15), and the tile's set then stays FILLING.
     - Minor
     - The reason given is that the tile's set is FILLING or claimed
       (00d28f0).
     - The BIST trials of ``+test=switch`` above, in which ENABLE is
       cleared inside a tile whose groups were taken (run bench-eb1fb59).
   * - S12
     - Sixteen back-to-back tiles of 16 dense groups, and every core holds
       its link credits for 18 cycles during the third tile. From the fourth
       tile to the last, the first flit reaches core 0 14 cycles after the
       tile's first read (8 before the stall), and each drain takes
       *N* + 14, with nothing holding those tiles back. Tail-ending tiles give
       16 and *N* + 16 after a 30-cycle hold. Each FIFO keeps up to
       ``FIFO_DEPTH`` − 6 packets beyond what the credit loop needs, and at
       full rate neither the reader nor the aligner leaves a cycle to drain
       them. Release 1.0, whose idle cycles at every other switch drained the
       backlog, was back at 8 within three tiles. This misses the 10-cycle
       first flit and the *N* + 10 drain of the requirements, and the bench,
       which places cycle 0 from the first flit, cannot see it.
     - Medium
     - Either the Specification states that both bounds hold when the port's
       FIFO is empty at the tile's first read, gives the bounds with a
       backlog (6 cycles more at depth 12, 7 for a tail-ending tile) and
       argues that reading of the requirements, or the reader leaves one
       issue cycle idle at a set switch while a core in the next set's mask
       holds fewer root credits than the loop needs, which drains one packet
       of backlog a switch. The Specification takes the second (2bb4a1a,
       5843684, threshold af3f466), and the RTL has it from eb1fb59.
     - The stall part of ``+test=back_to_back``: sixteen dense 16-group tiles
       with every core freeing no flit for 60 cycles; a tile taken after the
       stall may be at most ``FIFO_DEPTH`` − 5 cycles late, every one from
       the seventh on must be on time and from the eighth on be taken back
       to back, and the run fails if the stall left no backlog (run
       bench-eb1fb59). In the directed simulation of a6099ce an 18-cycle
       hold gave 13, 12, 11, 10, 9 and then 8 cycles.
   * - S13
     - The Specification has the bitmap read of word 1 go out with every
       set's first value read. For a tile of 1 or 2 groups word 1 was never
       written for that tile, so the read returns a stale or unknown word,
       which the set pipeline model counts as an error. The RTL of eaf93ba
       issues no such read, so the two differ.
     - Minor
     - The read of word 1 goes out with the first value read when the tile
       has three packets or more (2bb4a1a).
     - In part. The Specification and the RTL now agree, and the 1- and
       2-group parts of ``+test=back_to_back`` run the RTL with its
       assertions and the reference model on every flit (run bench-eb1fb59).
       No assertion names a read of word 1 for a tile of one or two packets,
       so a stray read that changes no packet would pass.
   * - S14
     - Dense tiles that alternate between 64 and 16 groups. The next tile for
       set A can start only in A's last four reads, so the port takes B's 16
       groups and then waits 48 cycles for A, and a pair of tiles takes 128
       cycles for 80 groups (62.5% in the directed simulation of eaf93ba,
       60.6% on release 1.0). Alternating 8 and 4 groups gives 75.0%, 5 and 4
       gives 90.0%. Each set holds one tile, so no switch logic can remove
       this, and one packet a cycle is missed for tiles of unequal length.
       The set pipeline model found the same case.
     - Medium
     - The rate section gives (*N*\ :sub:`A` + *N*\ :sub:`B`) /
       (2 max(*N*\ :sub:`A`, *N*\ :sub:`B`)) for unequal lengths of four
       groups or more, and the
       pending entry and the README row name it with its figure. The rate
       section now gives the port's wait as max(0, 4 − *N*\ :sub:`B`,
       *N*\ :sub:`A` − *N*\ :sub:`B`) (2bb4a1a). The pending entry names
       it with its cause (905e019).
     - The mixed part of ``+test=back_to_back``, whose shorter tiles follow
       longer ones, holds each take to that wait (run bench-eb1fb59), and
       the reference model's self-test checks it for every pair of 1 to 19
       groups (bfe7c6a). Alternating 64- and 16-group tiles are not a bench
       part.
   * - S15
     - The backlog cycle of S12 comes when a core holds fewer than
       ``FIFO_DEPTH`` − 6 root credits. At one packet a cycle with an empty
       FIFO a core holds ``FIFO_DEPTH`` − 5, because an issue returns its
       credit five edges later (7 at every drain start of dense, 4-group and
       tail-ending streams on eaf93ba), and a backlog of *b* packets leaves
       7 − *b*. A backlog of one packet is therefore never drained. Five dense
       16-group tiles, then eleven of 7-byte packets (first flit normally
       *d* + 10), with every core holding its credits for 13 cycles in the
       third tile, give a first flit 11 cycles after the first read in every
       later tile, with 6 root credits at each drain start.
     - Medium
     - Flag a backlog when a core holds fewer than ``FIFO_DEPTH`` − 5 root
       credits. The largest backlog at full rate stays ``FIFO_DEPTH`` − 6,
       since the root needs a credit to issue, so the bounds hold again
       within ``FIFO_DEPTH`` − 6 switches as stated. The Specification
       (af3f466) and the RTL (eb1fb59, a flag at ``FIFO_DEPTH`` − 6 credits
       or fewer) take this.
     - In part. The stall part of ``+test=back_to_back`` (see S12) fails on a
       backlog left after ``FIFO_DEPTH`` − 6 switches, but its dense tiles
       leave a large backlog, not one of a single packet (run
       bench-eb1fb59). In the directed simulation of a6099ce the 13-cycle
       hold left the 7-byte tiles at 10 cycles, as without a stall.
   * - S16
     - The drain-start rule delays a FULL set's first read when a core in its
       mask shows a backlog, and that mask is sampled at the first read. The
       RTL of eb1fb59 decides in the cycle of the previous set's last read,
       from the ``MASKn`` register as it stands then. A write that moves set
       B's mask from a core without a backlog to one with a backlog, with its
       handshake at that edge, gives no backlog cycle, so the backlog stays
       one switch longer than stated. The reverse write gives an idle cycle
       that no core needed.
     - Minor
     - The rule names the ``MASKn`` register in the cycle of the previous
       set's last read, as the RTL does (f9b2be7).
     - Open. The mask trials of ``+test=switch`` place a write at the
       sampling edge of a first read, but no run writes a mask at the
       previous set's last read while a core shows a backlog.

The cases below were also worked through the RTL of eaf93ba, and again
through that of a6099ce with the backlog cycle, in a directed simulation
outside the repository (Verilator with the RTL's assertions on,
and a four-state simulation for two of them), which checked each packet at the
reader output, the flit bytes, padding, tags and tile ends at every core, and
that no control signal is unknown after reset. In each of them the
Specification of ff64865 and the RTL agree and neither breaks a requirement.
The cases that failed in it are S12, S14 and S15 above, and S13 and S16
came from reading the RTL. None of them is a fault of the RTL against its
Specification. The directed simulation is not a bench
run, so none of these cases counts as covered until the bench has it.

* Dense tiles of 1, 2, 3 and 4 groups back to back take 5, 6, 7 and 8 cycles
  a pair (40.0%, 66.7%, 85.7% and 100%). With 4 groups the first read is in
  *c* + 4, the first flit in *d* + 8 and the last in *d* + *N* + 7.
* Tiles that end in a tail flit take 3 cycles at 2 groups of 10-byte
  packets, 5 at 4 groups of 14-byte packets and 17 at 16 groups of 18-byte
  packets (first flit *d* + 9, last *d* + *N* + 8), and nothing issues in
  *r* + 1.
* The reader stopped for 1, 2, 3, 4 and 20 cycles at every cycle of the
  switch for tiles of 1, 2, 3, 4, 6 and 8 groups (570 runs on eaf93ba, 150
  on a6099ce). In the last three reads of 8-group tiles the port loses
  exactly the stop, ``act_ready`` is low from *r* + 1 to *r*\ ′ and high in
  *r*\ ′ + 1, and the first write is in *r*\ ′ + 2.
* ``CTRL.ENABLE`` cleared at every other cycle of the switch for 1 to 5
  groups. The group taken in the first cycle in which ENABLE reads 0 is
  stored, the draining set finishes and the FULL set waits.
* A ``MASK0`` write at every cycle of a switch in which set 0 drains again
  two cycles after its last read (tiles of 8, 1 and 1 groups). The write at
  the sampling edge applies to the next drain, and the old tile's last packet
  keeps the old mask.
* ``rst_n`` alone at every cycle of the switch, also inside a 20-cycle hold,
  and ``trst_n`` alone inside a hold. Groups offered in the first cycles after
  ``rst_n`` are not taken. There is no reset of the AXI domain alone, since
  that domain takes the synchronized ``rst_n``.
* A zero mask next to a full one, an all-zero tile next to dense tiles both
  ways, a 520-group tile cut at 512 next to short tiles, and random mixes of
  all of these with reader stops, core credit stalls, mask writes and ENABLE
  toggles (27 runs of 150 tiles on eaf93ba, 15 on a6099ce).

The release 1.0 bench on the RTL of 9b4140e fails four runs (``+test=random``
with both seeds, ``+test=slow``, ``+test=reset`` and ``+test=tap``), each on
its check that ``act_ready`` stays high inside a tile, which the hold now
allows. With that check left to dropped groups and idle sets in a scratch
copy, all eleven runs passed, and ``+test=back_to_back`` gave 42%, 69%, 100%
and 100% for 1, 2, 16 and 64 groups.

Tail flit review
----------------

Release 1.2 lets the aligner take a packet beside a tail flit and the reader
skip the idle cycle after a tail-marked tile when the next set's first packet
can be taken then (Specification, Pipeline and latency and Rate of
back-to-back tiles). We reviewed the patch of f0f3caa, applied by
``make eco-src``, against that rule, working each case cycle by cycle at the
aligner and the reader. Cycle numbers follow the Specification: *r* is the
last read of a tail-marked tile for set A and *d* the first read of set B
after it. The last packet of A reaches a core's aligner in *t* = *r* + 7 and
the tail flit leaves in *t* + 1, the flush cycle.

T1 to T4 were found in the planned change and are worked again here. The
RTL needs no fix for any of them.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The reader decides before B's first word is there. At full rate B's
       closing group is taken in *c* + *N*, so B's ``fill_done`` falls in
       *c* + *N* + 3 = *r*, the cycle in which ``switch_idle`` is loaded, and
       B's word is handed over at the edge that ends it. A rule that idles
       while the word is unknown idles at every other switch: 4-group tiles
       of 10-byte packets take their groups at 0, 4, 8, 13, 17, 22, two tiles
       in 2\ *N* + 1 cycles (88.9%, and 97.0% at 16 groups). A rule that
       reads only the handed registers, gated by ``handed_valid``, never
       idles at a full-rate switch, so a dense first packet reaches the
       aligner in the flush cycle and waits there a cycle. Each such switch
       adds a packet of FIFO backlog, until the backlog cycle of S12 takes
       over and the takes leave the schedule.
     - High
     - The patch takes the first packet's density and the one-group test
       from the packer's hand-off when ``fill_done`` is for the other set,
       and from the handed registers, gated by ``handed_valid``, otherwise.
       The result is still registered. A set that is not FULL in *r* cannot
       start in *r* + 1, so its drain already leaves the flush cycle free.
     - In part. The bench of release 1.1 on the patched RTL fails
       ``+test=back_to_back`` (20 errors), because its schedule keeps the old
       idle cycle. With that schedule changed to the rule in a copy outside
       the repository, the patched RTL passes every part with *d* = *r* + 1
       after sparse first packets (4, 16 and 64 groups at 100%) and the idle
       cycle after dense ones. The other eleven bench runs pass on the
       patched RTL. Each rule above, put into a copy of the reader, fails
       the copy of the bench: the first at the sparse tail-ending parts
       (idle cycles 0 1 0 1 before 4-group tiles, 88%), the second only at
       the added dense-first part (idle cycles 0 0 0 0 0 1 2 2). The bench
       patch in ``eco/`` now carries the schedule: ``+test=back_to_back``
       asserts *d* = *r* + 1 after sparse tail-ending tiles of 4, 16 and 64
       groups and the idle cycle before dense first packets, and the planted
       reader that never idles fails it (sign-off faults of the top's ECO
       configuration).
   * - T2
     - The hold stage cannot simply run again. Its make rule builds
       ``7_eco`` from ``6_final.odb`` and ``6_final.spef``, and its script
       loads ``6_final`` and writes ``7_eco``. Once ``8_change`` is written
       from ``7_eco``, ``make eco`` finds ``7_eco`` up to date and repairs no
       hold on the new cells. Removing ``7_eco`` to force it rebuilds release
       1.1's hold ECO without the change, overwrites the start that the
       frozen check compares with, and leaves ``8_change`` older than its
       input.
     - Medium
     - Hold repair for release 1.2 is a stage of its own: ``9_eco`` from
       ``8_change.odb`` and ``8_change.spef``, with the stage names given to
       the hold script and the rule for ``7_eco`` left as it is. The ECO
       equivalence compares ``8_change.v`` with ``9_eco.v``, the ECO
       configurations read ``9_eco.*``, and ``7_eco`` stays the frozen start.
     - Done as proposed (``tools/change.mk``, record Functional ECO of
       release 1.2). Sign-off's ``frozen``, ``equiv`` and ``slack`` checks of
       both ECO configurations judge ``9_eco`` against ``7_eco`` (run
       eco-dev, then run v1.2).
   * - T3
     - The FIFO endpoints are on the new cone. In the flush cycle the head
       count (from the input register while the FIFO is empty, or through
       the 12-way head select) passes the compare with 16 into ``take``,
       then ``pop``, the fill count adder and the ``used`` and ``empty``
       flops, the 12 entry clock-gate enables, ``pkt_free``, ``fill`` and the
       select of the 136 residue flops. The worst placed path of run tile-2
       ran from ``u_input.in_count[0]`` to ``u_fifo.empty`` through 19 cells,
       and the new OR on ``take`` sits on it. A clock-gate enable has less
       time than a flop input (run tile-1).
     - Medium (not shown)
     - Judge these endpoints at the ECO's placement in every mode at SS,
       with the aligner's rotator select and residue load, and keep the ECO's
       setup margin of 15 ps on them.
     - ``make eco-paths`` (run eco-dev): the worst changed endpoints are
       the residue's at +30.2 ps at SS (+67.1 before), ``used`` at +31.6 and
       ``empty`` at +35.1, against the tile's worst path of +22.0 in release
       1.1, and hold at FF is +39.0 ps or more on every changed endpoint
       (record Functional ECO of release 1.2). Synthesis of the patched tile alone
       (``make synth`` on the patched copy) gives 9,686 cells against 9,665
       and the same 4,500 flops. Its slack by ideal clocks says nothing of
       the ECO, because synthesis maps every cone again.
   * - T4
     - Release 1.1 drains in *N* + 8 cycles, or *N* + 9 after a tail flit,
       not *N* + 8 alone. A tile of 4 groups of 10-byte packets has its last
       packet at the aligner in cycle *N* + 6, a full flit at the port in
       *N* + 7 and the tail flit in *N* + 8. The README gives *N* + 8 from
       the workload, whose dense tiles never end in a tail flit. The change
       moves neither figure, because the next tile's first packet goes into
       the emptied residue and its flits keep their own cycles.
     - Low
     - The plan for release 1.2 states both figures. The README row should
       give *N* + 9 for a tile that ends in a tail flit.
     - ``+test=back_to_back`` holds the last flit of every tile in its
       tail-ending parts to cycle *N* + 8 of its drain, 9 cycles after the
       last read (run v1.1), and the copy with the new schedule does the same
       on the patched RTL (see T1).
   * - T5
     - Scan capture through the new logic. The RTL change adds no flop and
       no test-mode term, and in capture the new term works from whatever
       state the chains load, so capture sees ordinary logic. The hazard is
       in the functional ECO. It copies fan-in cones from a netlist
       synthesized without scan, while the changed registers in the routed
       database (the residue, ``fill``, the FIFO's ``used``, ``empty`` and
       read slot, ``pkt_free`` and, at the top, ``switch_idle``) are scan
       flops on stitched chains. A cone copied up to and including the flop,
       or onto the scan input, leaves a chain broken, and the equivalence
       check with ``scan_en`` at 0 cannot see it.
     - Medium (not shown)
     - The functional ECO rewires only functional data inputs and
       clock-gate enables of cells already placed, keeps every scan flop, its
       scan input and its chain position, and keeps ``scan_en`` as every new
       gate's test enable.
     - The patch script changes only the data inputs of registers and the
       enables of clock gates, and copies no flop. ``make checks-eco`` runs
       the scan shift through every chain and the scan mode check on the
       ``9_eco`` netlists, and sign-off times ``capture`` (run v1.2).
       The patched tile synthesizes with the same 4,500 flops as release
       1.1. The top was not synthesized here, since it needs the tile's
       views.
   * - T6
     - The reader's new term makes the packer's hand-off reach
       ``switch_idle`` in one cycle. ``fill_done``, ``fill_done_set`` and
       the first bitmap word come from the compactor stage and the packer,
       pass an AND of 16 bits, a select, the tail term and the backlog term,
       and end at ``switch_idle`` and ``switch_idle_more``. Before the change
       the same signals ended at the handed registers. The hand-off already
       crosses from the packer to the reader within one cycle, so this adds
       about four levels to a path that exists.
     - Low (not shown)
     - Judge ``u_reader.switch_idle`` and ``switch_idle_more`` at the top's
       ECO placement in ``func`` and ``capture`` at SS.
     - ``make eco-paths`` at the top (run eco-dev): ``switch_idle`` +124.7
       ps and ``switch_idle_more`` +133.8 ps at SS, hold +46.9 and +64.4 ps
       at FF.
   * - T7
     - The bench and the goals of release 1.1 cannot tell the new rule from
       a wrong one. All four tail-ending parts of ``+test=back_to_back`` have
       sparse first packets, so once the schedule drops the idle cycle for
       them, the second wrong rule of T1 passes every part of release 1.1,
       the mixed one included, whose one-group tiles are already handed when
       they are judged. The top's rate goals are minimums at release 1.1's
       figures (80, 94 and 98), which a reader that still idles after every
       tail-marked tile also meets.
     - Medium
     - A bench patch in ``eco/``: the schedule idles only when the previous
       tile is tail-marked and the next has a dense first packet or one
       group, ``pair_cycles`` follows, and tail-ending parts of 4 and 16
       groups with a dense first packet are added (80% and 94%). The ECO
       configuration of the top gives goals of 100 for the sparse
       tail-ending parts of 4, 16 and 64 groups, 85 at 3 groups, and 80 and
       94 for the dense ones.
     - In part. The copy of T1 with such a schedule and those parts gives
       66%, 85%, 100%, 100% and 100% for sparse tail-ending tiles of 2, 3, 4,
       16 and 64 groups and 80% and 94% for dense first packets at 4 and 16,
       and passes its mixed and stall parts. The bench patch in ``eco/``
       adds tail-dense parts, in which every other tile starts with a dense
       packet (88% and 96%), a tail-single part and a credit part, and the
       top's ECO configuration holds the sparse tail-ending figures to 100
       and the others to their derived figures. The goal of 85 at 3 groups
       stands in the release 1.1 goals that the ECO configuration keeps.

Cases that showed no fault
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below were worked through the patched RTL. Those marked with a
directed run were also simulated at the tile in a harness outside the
repository (Verilator with the RTL's assertions), which puts a small reader
and root model in front of ``mcast_tile`` and checks the bytes, ``link_bytes``,
``link_last`` and tag of every flit, that no flit goes out without a link
credit, that nothing is taken while a tail flit waits for its credit, and,
with prompt credits, that every packet's ``pkt_free`` comes two cycles after
it reaches the tile. With the new rule the patched tile passes three seeds of
all four parts. Release 1.1's aligner under the new rule fails the
``pkt_free`` check (144 to 259 late packets a core), and copies of the
aligner that also take a last packet or a dense one beside a tail flit fail
the flit check. None of this is a bench run, so no case counts as covered
until the bench has it.

* A tail-marked tile followed by a sparse first packet, an all-zero one
  (2 bytes) and a 17-byte one: the packet is taken in the flush cycle at fill
  0 and unrotated, ``fill`` becomes its length, and the tail flit keeps its
  bytes, ``link_bytes``, ``link_last`` and the old tag, since the flush
  branch of the flit register loads no tag (directed run).
* A dense first packet, or a one-group tile, after a tail-marked tile: the
  reader idles in *r* + 1, so the packet reaches the aligner in *t* + 2, as
  in release 1.1 (directed run).
* A zero-mask tile after a tail-marked one, and a tile whose mask shares no
  core with it: the rule does not look at masks, so a dense first packet
  there costs a cycle that no core needed, and a zero-mask tile that is
  tail-marked costs one before a dense tile. Each is only a lost cycle. A
  tile between the two puts its own reads between them, so the core that sent
  the tail flit sees the later tile at *t* + 2 or after (directed run).
* No link credit in the flush cycle: ``flush`` is low, so ``flush_take`` and
  ``take`` are low, the next packet waits in the FIFO and is taken beside the
  tail flit once the credit comes. A FIFO backlog at the tail after a core
  stall: the head in the flush cycle is the entry after the last packet,
  which is the next tile's first packet at that core, and the rule of the
  aligner judges it alone (directed run, credit and backlog part).
* The next set FULL one cycle after the last read: ``handed_valid`` is low in
  *r* and ``fill_done`` is not yet high, so no idle cycle is asked, and the
  drain cannot start before *r* + 2.
* ``CTRL.ENABLE`` cleared around the switch, and BIST: an idle cycle only
  delays a start, ENABLE cleared only delays it further, and BIST is granted
  only with both sets EMPTY, its end clearing the handed registers and
  ``switch_idle``.
* A reset in the flush cycle, and one or two cycles after it, then a packet
  in the first cycle after the reset: ``link_valid``, ``pkt_free`` and
  ``link_ready`` are low after the reset edge, the tail flit and any packet
  taken beside it are dropped with the FIFO contents, and the packet after
  the reset reaches its core once ``link_ready`` rises (directed run, 20
  trials). The AXI domain has no reset of its own, and ``trst_n`` alone does
  not reach the aligner or the reader.

Production test review
----------------------

Release 1.3 adds production patterns to release 1.2's layout (Specification,
Production test). The plan for them was reviewed the same way, working the
test setup, a stuck-at and a transition pattern and a sampled fault through
the top netlist. P1 to P5 were found in the plan and fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flops left out of the chains (the reset synchronizer, the TAP,
       the test control register and its synchronizers, the BIST control)
       taken as X sources. The tile gate enables of the form
       ``functional | !rst_n``, every synchronous reset term, the ingress
       ready and the reader's issue all depend on them, so most of the
       design would be blocked by X.
     - High
     - They are constants of the test setup. Their values are read from a
       simulation of ``test_setup`` on the final netlist, never assumed,
       the pattern generator holds them and checks that no capture input
       moves one, and the pattern simulation checks after every capture
       that they hold.
     - ``make test-setup-constants`` (93 cells, none unknown) and
       ``make pattern-sim`` (10,119 patterns, no constant moved), run
       test-1 (record Production test of release 1.3).
   * - P2
     - ``axi_phase`` held at 1 through launch and capture. The AXI gate
       then passes both pulses, so ``axi_clk`` paths, which the capture
       constraints time at 1,818 ps, are clocked at 909 ps and a good part
       can fail.
     - High
     - ``axi_phase`` takes complementary values in the launch and capture
       cycles, chosen for each pattern and never 1 in both, and the pattern
       generator models the gate cycle by cycle. Paths from ``axi_clk`` to
       ``axi_clk`` form class AA.
     - The pattern generator's gate model and its AA class (868
       transition faults), the bench's ``axi_phase`` per cycle in
       ``make pattern-sim`` and the STIL capture procedure, run test-1.
   * - P3
     - A sampled tile fault put into the shared tile module is in all eight
       tiles, so the injection run tests eight faults and can fail on a
       tile other than the one the generator predicts.
     - Medium
     - Each tile fault is put into a uniquified copy of the tile, used by
       its one instance only, and the run must fail on exactly the
       predicted scan cells.
     - ``make fault-sample``, 110 of 110 sampled faults caught on their
       predicted scan cells in run test-1.
   * - P4
     - The transition faults on scan-only pins (SE and SI of every scan
       flop, the ``scan_en`` tree, the lockup latches, the ``scan_out``
       gates), about 82,000 pin sites, cannot be launched with ``scan_en``
       low in both pulses. Counted as undetected they decide the
       transition figure.
     - Medium
     - They form class SO, reported on their own line, left out of the
       transition test coverage, kept in its fault coverage and given no
       credit from the chain test.
     - The coverage report of ``make atpg``: 195,686 SO faults on their own
       line in run test-1.
   * - P5
     - The pattern simulation of every pattern, at about a second each on
       the flat top, has no time-out of its own, and a STIL without the
       test setup gives the tester no way into test mode.
     - Medium
     - The check's time-out is worked out from the pattern count and the
       set runs in shards. The STIL carries ``test_setup``, written from
       the same protocol table as the bench's setup.
     - ``make pattern-sim`` (four minutes for 10,119 patterns in eight
       shards in run test-1) and ``make stil``.

Release 1.4 adds memory patterns and counts the classes by the constraint
behind them. A review of release 1.3's records found R1 to R5 below (P10 to
P14), and working the plan for release 1.4 through a write, a read and a
launch from a macro found D1 to D4 (P6 to P9).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P6
     - A transition launched by a read has no known value before the
       launch, since every word and the read register are unknown after
       the load.
     - High
     - The memory transition procedure writes a value and then its
       complement to one word, the second write returning the first value,
       reads the word at pulse 3 and captures at pulse 4, 909 ps later.
     - ``memory_transition`` patterns in run v1.4: 366 patterns, the
       paths from the macros' read data to the first storage at 33.34%
       transition test coverage (6.31% without them); the pattern
       simulation of every such pattern in both runs.
   * - P7
     - Two simulations with two initial macro contents do not show that no
       bit depends on a word left unwritten, because the shift writes the
       same chain data in both.
     - High
     - After the last shift of every load the pattern simulation deposits
       new contents into every word and read register, X in one run and
       random values in the other, and both runs must match every unmasked
       bit.
     - ``make pattern-sim`` in run v1.4, both runs with 0 mismatches.
       ``make pattern-sim-memory-selftest``: an unknown read bit expected
       fails in the X run only (record Pattern simulation of the memory
       patterns).
   * - P8
     - One write and one read cannot detect a fault on an address, enable
       or set-select path, since the faulty address is used for both.
     - High
     - Four pulses allow two writes of different data before the read,
       and the pattern generator searches with the fault in every pulse.
       The faults of these paths that stay undetected are reported on a
       line of their own.
     - The ATPG's memory cases (``make atpg-tests``) and the coverage
       report of run v1.4: 92 of 120 stuck-at faults on the macros'
       ``ce_in``, ``we_in`` and ``addr_in`` pins and 1,520 of 2,196 in the
       logic that drives them stay undetected, on a line of their own
       (record Production test of release 1.4).
   * - P9
     - The kit's behavioural model of the macros ORs the written data into
       the old word and the testbench's model overwrites it. Taken for the
       pattern generator, the kit's model would leave no bit read as a
       known 0 and predict other values than the pattern simulation.
     - High
     - Both use the testbench's model, and the Specification (Production
       test, Macro behaviour assumed by the patterns) states it as an
       assumption about the macros, with the difference.
     - The ATPG's memory case that must fail on an expectation from the
       OR model, the sign-off fault ``test_memory_or_model``, and the
       memory self-test's OR-writing macros (492 and 266 mismatches).
   * - P10
     - The macro shadow logic is untested. Every macro output is an X
       source, so 38,681 stuck-at and 47,307 transition faults are AX and
       ``u_reader`` is at 55% stuck-at test coverage.
     - High
     - Memory patterns (RAM-sequential, four pulses).
     - Run v1.4: stuck-at test coverage 99.25% (96.30% in release 1.3),
       ``u_reader`` 97.28% (55.07%), stuck-at AX 5,411 (38,681). The 20
       sampled memory-pattern faults in the reader and the macro input
       logic failed on exactly their predicted bits.
   * - P11
     - Transition faults seen only at an output, which transition patterns
       do not strobe, and those needing a held input to change, are UB and
       leave the denominator, although only the protocol's choice for each
       pattern makes them untestable.
     - Medium
     - Class AP, counted against test coverage. UT, UB and UR keep only
       faults proven under the constants of the whole test.
     - Run v1.4: 43,448 transition faults in AP, counted against the
       90.16% transition test coverage (record Fault classes of release
       1.4).
   * - P12
     - Clock-network transition faults are detected as a missed capture
       pulse but proved undetectable as a slow data change, and the
       injected sample leaves them out.
     - Medium
     - One model, the missed capture pulse, in the pattern generator and
       the undetectable check. The injected sample holds the site's net
       through the capture pulse.
     - ``make undetectable-check`` (clock-network UB and UR drawn and
       proved under the missed pulse) and ``make fault-sample`` (20 sampled
       clock-network faults failed on exactly their predicted bits), run
       v1.4, and the sign-off fault ``test_clock_fault_fail_dropped``.
   * - P13
     - UR holds 62,387 stuck-at faults, 5.2% of all, with a cause that
       cannot account for the count.
     - Medium
     - UR is reported by unit and kind of proof, with the redundant logic
       and the flow step that made it, and the undetectable check samples
       each kind of proof.
     - Record Fault classes of release 1.4: 61,422 stuck-at UR from
       synthesis's repeated inputs on ``AO32x1`` and ``OA332x1``, with the
       table by unit and proof. The undetectable check draws at least 5 of
       each proof kind.
   * - P14
     - 13,434 aborted transition faults in ``u_root``, ``u_axi_regs`` and
       the tiles' ECO cells are not analysed.
     - Medium
     - The cause is found and fixed in the pattern generator or the faults
       are listed with it.
     - Record Fault classes of release 1.4: 48 aborts drawn and checked by
       group. They stay AB (11,069 transition in run v1.4), with the cause
       of each group listed.

Release 1.5 was planned as a power recovery on release 1.4's routed
databases, by an ECO that keeps the logic, the ports, the pins, the outline
and both clock trees. A review of the plan found F1 to F5 below (P15 to
P19). The tile's goal was missed after three attempts, so release 1.5 was
not made, and the rows name the runs of the power stage and of its sign-off
configurations (record Power of release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P15
     - The top's goal took the SRAMs at the 11.6 mW that sign-off adds for
       them, and so the top's own cells at about 39 mW, which would have
       let the goal pass with no recovery at all.
     - High
     - The goal is derived from run v1.4's own report: SRAMs 26.842 mW
       (15.242 mW of Liberty power and the 11.6 mW added), own cells
       23.693 mW, so 8 x 4.51 + 26.842 + 0.95 x 23.693 = 85.430, taken up
       to 85.45 mW. The arithmetic stands beside the goal.
     - ``signoff/mcast_top_power.toml`` and the top's power sign-off, run
       power-so-top.
   * - P16
     - The tile's rise from 4.27 to 4.75 mW was read as more work per
       nanosecond, which would have pointed the recovery at the workload.
     - Medium
     - Release 1.1's tile was measured by the same power check, and the two
       tiles compared cell by cell at equal activity (52,202 common pins
       with the same toggle rates). The fixes start from what that shows.
     - Run brk-1 and the record Power of release 1.4: the ECO's logic
       +0.151 mW, the unchanged aligner cells switching into its loads
       +0.167, 331 repair buffers +0.090, 421 SLVT swaps +0.052 and 74 hold
       buffers +0.017 mW.
   * - P17
     - A missed power goal could not stand in a release run, and a top run
       whose tile run is open counts no tile power, so the top's goal could
       pass on a false figure.
     - High
     - The top's figure takes each tile at its own power run's figure,
       which ``levels`` holds to the tile's GDS and RTL. A goal missed at
       either level is listed in ``signoff/pending``, and a release is not
       made while such a row stands.
     - Run power-so-top counts the tiles at run power-so-tile's 4.697 mW,
       and its ``levels`` is open only because that run is open on its
       power goal. Both goals are listed, so release 1.5 was not made and
       ``make signoff`` stays release 1.4.
   * - P18
     - An SLVT share goal fails from buffer removal alone, because the
       denominator shrinks.
     - Medium
     - The power netlist may hold no more SLVT cells than release 1.4's,
       counted rather than shared, and the stage stops if its count rises.
     - ``make checks-power`` (``vt-count`` at both levels) and the sign-off
       fault ``tile_slvt_count_up``, which plants one SLVT cell more than
       release 1.4's netlist holds.
   * - P19
     - A change to the tile's clock tree cannot keep ``u_tile_3``'s clock
       allowance, 1.2 ps inside it, while the top's tree is frozen.
     - High
     - The stage touches no cell on a clock net at either level, and both
       power configurations keep ``clock_tree`` frozen. The breakdown
       estimates what a tree change could gain, for a later release.
     - ``frozen`` in runs power-so-tile and power-so-top, and ``make
       clock-report`` in ``make checks-power``. The estimate is about
       0.08 mW a tile and 0.46 mW at the top (record Power of release 1.4).

Release 1.6 holds each ready output low while the logic behind it is in
reset. Working a reset that falls between two ``clk`` edges through release
1.4 gave P20, and working the change's constraints through both levels gave
P21.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P20
     - ``rst_n`` falls 200 ps before a ``clk`` edge while ``act_valid``, an
       AXI write and a read are held. ``act_ready``, the AXI ready outputs
       and ``link_ready`` are registers with a synchronous reset, so they are
       still high at that edge, and a group, both requests and a credit pulse
       are taken and lost with the reset.
     - High
     - Each ready output is its register ANDed with the synchronized reset,
       which falls with ``rst_n`` (``eco/rtl_reset.patch``), laid out by the
       functional ECO of both levels.
     - ``+test=reset`` with its 16 trials of a fall between edges
       (``eco/tb_reset.patch``), which failed on release 1.4, and ``make
       flat-timing``, which bounds ``rst_n`` to every ready output at
       909 ps.
   * - P21
     - The gate puts the tile's ``rst_n`` on a path to ``link_ready`` that
       its budgets of 400 and 600 ps outside cannot meet, and the top's
       synchronizer on a path to every ready port.
     - Medium
     - Both paths are false, because the synchronized reset rises only
       after the ready registers have been 0 for two cycles and falls only
       by its asynchronous clear. The exceptions stand in files of their
       own, which the mode files take only where the gate is present, so
       release 1.1's layout flow is unchanged.
     - ``make ready-check``, which checks the ready registers at every
       release of the synchronized reset in every bench run, with its
       self-test, and sign-off's timing of the ECO configurations.

Requests that meet
------------------

The rules R1 to R21 of the Interface note (section Requests that meet) are
covered as follows. Where no run hits the exact cycle of a rule, the table
says so.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Rule
     - Run
     - Extent
   * - R1
     - ``+test=limits``
     - A mask written while its set drains applies at the next drain. The
       write is not placed at the sampling edge itself.
   * - R2, R3, R7
     - None
     - No bench case places a W1C clear, a read or a BIST request at the
       exact edge of the change.
   * - R4
     - ``+test=registers``
     - A write and a read of one register in the same cycle.
   * - R5, R6
     - Every run
     - Assertions on every macro, and the reference model on every flit.
   * - R8, R12
     - ``+test=tap``
     - ENABLE set during a BIST run, and ``rst_n`` during a run.
   * - R9, R18
     - ``+test=reset``
     - Credits offered while ``link_ready`` is low and in the cycle of its
       rise, with each held core getting exactly its buffer depth.
   * - R10
     - ``+test=registers``
     - ``LINK_ERR`` on a 32nd credit. A pulse at 31 in the cycle of a flit is
       not placed on purpose.
   * - R11, R19, R20
     - ``+test=tap``
     - IDCODE after a TAP reset, ``trst_n`` released together with ``rst_n``
       leaving BIST unselectable, and BIST after ``rst_n`` alone needing a
       new ``trst_n``.
   * - R13
     - ``+test=limits``
     - All-zero groups and a zero mask.
   * - R14
     - ``+test=latency``, ``+test=workload``, ``+test=short``
     - Indirect, through the first flit after each tile is closed.
   * - R15, R17
     - ``+test=limits``, every run
     - ENABLE cleared and set again in mid-tile, and ENABLE 0 after reset.
   * - R16
     - ``+test=reset``
     - An AXI read and write held valid through the release, in both phases
       of ``axi_phase``.
   * - R21
     - ``+test=limits`` and the random runs
     - The ingress half, through the bench's check of ``act_ready`` against
       ENABLE. The BIST half, a request that meets the first cycle in which
       ENABLE reads 0, has no bench case.

Other runs
----------

The flat timing of both levels with the tile's port budgets
(``make flat-timing``) checks the split of the period between the levels. In
run v1.1 it passed in every mode on the final netlists, with the worst paths
across a tile boundary at +91.45 ps of setup at SS and +35.89 ps of hold at
FF.

Of the protocol models' counterexamples, ``CORE_DROPS_CREDITS`` and
``READY_WAITS`` have bench cases in ``+test=reset``. Short tiles back to back
(``START_NEEDS_EMPTY``, ``FULL_AFTER_WRITE``) are offered by
``+test=back_to_back``, nine tiles of one group and nine of two with
``act_valid`` high in every cycle, and the stream is checked against the
bench's model. That run does not compare ``act_ready`` with the set states
directly. ``READ_AHEAD_LIMIT``,
``TREE_VALID_RESET`` and ``GATE_FOLLOWS_ACCESS`` rest on the assertions and the
reference model in every run, and ``READY_FROM_NEXT`` has no bench case.
