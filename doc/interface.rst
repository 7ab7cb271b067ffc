Interface
=========

This note gives every port and register of the broadcaster's two levels,
``mcast_top`` and ``mcast_tile``, and the outcome wherever two requests meet
on one register, set or memory. The behaviour behind them is in the
specification. All ports are sampled and driven at the rising edge of
``clk`` unless the table names another clock, except that the ready outputs
also fall with ``rst_n`` between edges (see Timing relations). Vectors that
carry one field per core are packed with core 0 in the least significant
position.

Top level (``mcast_top``)
-------------------------

Clock, reset and phase
~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
``clk``        in    1     Core clock, 1.1 GHz in function, 100 MHz in shift
``rst_n``      in    1     Reset, active low, asynchronous assertion, released
                           through two synchronizing and four stretching
                           stages on ``clk``
``axi_phase``  in    1     High in the core cycle that ends with a rising edge of
                           the 550 MHz fabric clock, so it alternates in every
                           cycle at speed, reset included. Enables the
                           ``axi_clk`` gate
============== ===== ===== =====================================================

Ingress
~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
``act_valid``  in    1     A group is offered
``act_ready``  out   1     The group is taken at this edge if ``act_valid`` is high
``act_data``   in    128   Sixteen INT8 activations, byte *i* in bits 8i+7:8i
``act_last``   in    1     Last group of a layer tile
============== ===== ===== =====================================================

``act_ready`` is a register ANDed with the synchronized reset, so it falls
with ``rst_n``. It is low while the core domain is in reset, from the cycle
after ``CTRL.ENABLE`` first reads 0 and from the cycle after ``bist_active``
rises. Otherwise it follows the position of the port in its layer tile.

* Inside a tile it stays high, except in the hold described below.
* A tile's first group goes to the set that fills next (``STATUS[4]``),
  which the group closing the previous tile toggles. It is taken only while
  no earlier tile for that set is still waiting for its first value read.
  ``act_ready`` is high for it in cycle *t* + 1 when in cycle *t* the set that
  the fill pointer names after the edge that ends cycle *t* is EMPTY, issues
  its last value read, or has started its drain with at most four of its
  value reads left at the start of cycle *t*.
* While groups are dropped after a 512-group cut it does not wait for a set.

The last condition lets the first three groups of a tile be taken before its
set is released. When the root stops the reader within the last reads of that
set, the tile's first packet reaches the packer input while the set still
drains. It then waits there, and the two ingress stages behind it wait with it
(the hold), until the cycle after the set's last value read. No group is lost
or written early, however long the reader is stopped.

Inside a tile ``act_ready`` falls for two causes only:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cause
     - ``act_ready``
   * - ``CTRL.ENABLE`` first reads 0 in cycle *t*
     - Low from cycle *t* + 1. A group taken in cycle *t* is stored
   * - Hold: the tile's first group was taken in cycle *t* while its set
       drained, and the set's last value read issues in cycle *r*′ ≥ *t* + 3
     - Low from cycle *t* + 3 to cycle *r*′, high again in *r*′ + 1 unless
       the port then waits for a set, for ``CTRL.ENABLE`` or for BIST

When the reader is not stopped, the last read issues by cycle *t* + 2 and
``act_ready`` does not fall. BIST cannot start inside a tile, even with
``CTRL.ENABLE`` cleared there, because the tile's set is then FILLING or
claimed.

Core links
~~~~~~~~~~

Core *n* (0 to 15) is served by tile *n*/2. Each field is a slice of a packed
vector: ``link_data[144n+143:144n]``, ``link_bytes[5n+4:5n]``,
``link_tag[3n+2:3n]``, and bit *n* of the one-bit fields.

================ ===== ===== ===================================================
Port             Dir   Width Meaning
================ ===== ===== ===================================================
``link_valid``   out   16    A flit is on ``link_data`` this cycle
``link_data``    out   2304  144-bit flits, the first byte of the stream in
                             bits 7:0
``link_bytes``   out   80    Valid bytes in the flit, 18 except in a last flit
``link_last``    out   16    Last flit of a layer tile, padded with zero bytes
``link_tag``     out   48    Layer-tile tag, sequence number modulo 8
``link_credit``  in    16    One-cycle pulse: the core has freed one flit slot
``link_ready``   out   16    High once the port has left reset and is counting
                             credits
================ ===== ===== ===================================================

A flit is sent only when the port holds a link credit, and each flit uses
one, a tail flit included. The credit counter is 0 after reset and holds at
most 31. A pulse is counted when ``link_ready`` is high in the same cycle, and
ignored otherwise. A counted pulse that finds the counter at 31 is lost and
sets that core's bit in ``LINK_ERR``, unless a flit leaves in the same cycle
(rule R10). One ``link_ready`` timer serves both ports of a tile, and
``link_ready`` rises 16 cycles after the tile's reset ends.

``link_data``, ``link_bytes``, ``link_last`` and ``link_tag`` are not reset.
They are undefined until the first ``link_valid`` and mean something only in a
cycle in which ``link_valid`` is high. ``link_tag`` is the tag of the packet
that completes the flit, which for a tail flit is the last packet's tag.

The byte stream of a core is its packets back to back. A packet is its bitmap,
low byte first, then its nonzero values in index order. A packet may span two
flits.

AXI4-Lite
~~~~~~~~~

The slave runs on ``axi_clk``, which is ``clk`` passed by a clock gate whose
enable is ``axi_phase``. Every ``s_axi_*`` input is sampled and every output
changes at rising edges of ``axi_clk`` only, except that the ready outputs
also fall with ``rst_n`` between edges.

==================== ===== ===== ===============================================
Port                 Dir   Width Meaning
==================== ===== ===== ===============================================
``s_axi_awvalid``    in    1     Write address valid
``s_axi_awready``    out   1     Write address ready
``s_axi_awaddr``     in    12    Write byte address
``s_axi_wvalid``     in    1     Write data valid
``s_axi_wready``     out   1     Write data ready
``s_axi_wdata``      in    32    Write data
``s_axi_wstrb``      in    4     Byte strobes
``s_axi_bvalid``     out   1     Write response valid
``s_axi_bready``     in    1     Write response ready
``s_axi_bresp``      out   2     Always OKAY (0)
``s_axi_arvalid``    in    1     Read address valid
``s_axi_arready``    out   1     Read address ready
``s_axi_araddr``     in    12    Read byte address
``s_axi_rvalid``     out   1     Read data valid
``s_axi_rready``     in    1     Read data ready
``s_axi_rdata``      out   32    Read data
``s_axi_rresp``      out   2     Always OKAY (0)
==================== ===== ===== ===============================================

One write and one read may be outstanding. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high. ``s_axi_awready`` and
``s_axi_wready`` are then high together for one ``axi_clk`` cycle, and
``s_axi_bvalid`` follows. Each ready output is a register ANDed with the
synchronized reset, so no request is taken while the core domain is in
reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are registers with a
synchronous reset.

Test access port and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
``tck``        in    1     Test clock, 50 MHz, asynchronous to ``clk``
``tms``        in    1     Test mode select
``tdi``        in    1     Test data in
``tdo``        out   1     Test data out, changes on the falling edge of ``tck``
``tdo_en``     out   1     ``tdo`` is driven (Shift-IR or Shift-DR)
``trst_n``     in    1     TAP reset, active low, asynchronous
``scan_en``    in    1     Scan shift enable, also the test enable of every
                           clock gate
``scan_in``    in    48    Scan chain inputs
``scan_out``   out   48    Scan chain outputs
============== ===== ===== =====================================================

Top-level chain *i* is a segment of top flops, a lockup latch, and then
chain *i* mod 6 of tile *i*/6. The chains are stitched after placement, and
the RTL ties ``scan_out`` of each tile low.

Registers
---------

Addresses are byte addresses of 32-bit registers. Address bits 1:0 are not
decoded, so an address selects the register of its 32-bit word. Bits not
listed read 0 and ignore writes. An address that is not listed reads 0 and
ignores writes, with an OKAY response. Byte strobes apply to RW registers, and
a W1C register clears a bit only where its strobe is set.

========= ============== ====== =========================================================
Address   Name           Access Fields
========= ============== ====== =========================================================
0x000     ``ID``         RO     0x4D430100
0x004     ``CAPS``       RO     [7:0] FIFO depth (12), [15:8] cores (16), [27:16] packets
                                per set (512)
0x008     ``CTRL``       RW     [0] ENABLE, 0 after reset
0x00C     ``STATUS``     RO     [1:0] set 0 state, [3:2] set 1 state (0 EMPTY, 1 FILLING,
                                2 FULL, 3 DRAINING), [4] set that fills next, [5] set that
                                drains next, [6] BIST active, [7] BIST done,
                                [13:8] BIST pass flags (value bank 0 and 1 of set 0,
                                bitmap of set 0, then the same for set 1)
0x010     ``ERROR``      W1C    [0] OVERFLOW (a tile passed 512 groups), [1] BIST_REFUSED,
                                [2] CONTENTS_LOST (BIST ended), [3] LINK (any ``LINK_ERR``
                                bit, read only)
0x014     ``LINK_ERR``   W1C    [15:0] a link credit arrived at 31 on that core
0x020     ``MASK0``      RW     [15:0] destination cores of set 0, 0 after reset
0x024     ``MASK1``      RW     [15:0] destination cores of set 1, 0 after reset
0x028     ``COUNT0``     RO     [9:0] packets stored in set 0
0x02C     ``COUNT1``     RO     [9:0] packets stored in set 1
0x030     ``ISSUED``     RO     [31:0] packets issued by the root, wraps
0x040+4n  ``STALL[n]``   RO     [31:0] cycles in which the root held a packet whose mask
                                holds core n while core n had no credit, wraps
========= ============== ====== =========================================================

A set's state in ``STATUS`` and its ``COUNTn`` belong to the tile that the
packer writes. The set leaves EMPTY at the edge at which the tile's first
packet passes the packer input, so it still reads EMPTY, with ``COUNTn`` 0,
while that tile's first groups are in the ingress stages or wait in the hold.
A tile of one group goes from EMPTY to FULL at one edge. A set is FULL from
its last packer write to its first value read, and DRAINING until its last
value read.

TAP instructions
----------------

The TAP follows IEEE 1149.1 in its controller, instruction register, BYPASS
and IDCODE. It has no boundary-scan register and no SAMPLE, PRELOAD or
EXTEST. Its update stages load at the rising ``tck`` edge that leaves
Update-IR or Update-DR, half a ``tck`` period after the standard's falling
edge, which is not seen at ``tdi`` or ``tdo``.

The instruction register is 4 bits long, captures 0b0001 and is shifted LSB
first. ``trst_n`` and Test-Logic-Reset select IDCODE and clear the scan mode
bit and ``bist_select``.

=========== ====== =========== =================================================
Instruction Code   Data reg.   Capture and update
=========== ====== =========== =================================================
IDCODE      0x1    32 bits     Captures 0x1AC70001
SCAN_MODE   0x8    1 bit       Captures the current scan mode bit. Update-DR
                               sets it to the bit shifted in
BIST_START  0x9    1 bit       Captures the current ``bist_select``. Update-DR
                               loads it. A rise from 0 to 1 requests a memory
                               BIST run, and a fall to 0 ends it
BIST_STATUS 0xA    8 bits      Captures {refused, done, pass flags [5:0]}
BYPASS      0xF    1 bit       Captures 0. Every code not listed, 0x0
                               included, also selects BYPASS
=========== ====== =========== =================================================

IDCODE fields, bit 0 shifted out first:

===== ============ ===============================================================
Bits  Field        Value
===== ============ ===============================================================
31:28 version      0x1
27:12 part         0xAC70
11:1  manufacturer 0x000, no manufacturer code is assigned
0     marker       1, as IEEE 1149.1 requires of an IDCODE
===== ============ ===============================================================

BIST_STATUS bits, pass flag 0 shifted out first:

===== ========== =================================================================
Bit   Name       Meaning
===== ========== =================================================================
7     refused    The last request was refused. Holds until the next request or
                 ``rst_n``
6     done       The march finished. Holds until the next granted start or
                 ``rst_n``
5:0   pass       One flag per macro in the order of ``STATUS[13:8]``, 1 when no
                 read mismatched. Read 0 while done is 0
===== ========== =================================================================

Tile level (``mcast_tile``)
---------------------------

================ ===== ===== ===================================================
Port             Dir   Width Meaning
================ ===== ===== ===================================================
``clk``          in    1     Core clock
``rst_n``        in    1     Reset, active low, from the top's synchronizer.
                             The flops reset synchronously, and
                             ``link_ready`` falls with it
``pkt_valid``    in    1     A packet is on the bus
``pkt_last``     in    1     Last packet of the layer tile
``pkt_mask``     in    2     Bit *c* addresses the tile's core *c*
``pkt_bitmap``   in    16    Nonzero map of the group
``pkt_count``    in    5     Nonzero bytes, 0 to 16
``pkt_values``   in    128   Nonzero bytes, left-packed, zero beyond the count
``pkt_tag``      in    3     Layer-tile tag
``pkt_free``     out   2     One-cycle pulse: core *c*'s FIFO gave up an entry
``credit_err``   out   2     One-cycle pulse: a link credit arrived at 31
``link_valid``   out   2     As at the top, for the tile's two cores
``link_data``    out   288
``link_bytes``   out   10
``link_last``    out   2
``link_tag``     out   6
``link_credit``  in    2
``link_ready``   out   2
``scan_en``      in    1     Scan shift enable
``scan_in``      in    6     Scan chain inputs, one per tile chain
``scan_out``     out   6     Scan chain outputs, tied low in the RTL
================ ===== ===== ===================================================

The tile registers every input bus and ``link_credit`` on entry and drives
every output from a register, ``link_ready`` through an AND with ``rst_n``.
It ignores a packet with ``pkt_valid`` high and ``pkt_mask`` 0. It does not
check ``pkt_count`` against ``pkt_bitmap`` (a count above 16 is undefined),
and the padding of a last flit relies on ``pkt_values`` being zero beyond
``pkt_count``.

Timing relations
----------------

The relations below hold at the ports when nothing else holds the path back.
Cycle counts are ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - From
     - To
   * - ``rst_n`` rises
     - Core domain out of reset at the 6th ``clk`` edge, ``link_ready`` high
       from the 22nd (one edge later if the release meets the synchronizer's
       setup window)
   * - ``rst_n`` rises with an AXI request valid
     - The ready outputs rise at the first ``axi_clk`` edge after the
       synchronized reset is released, and the transfer completes at the next
       one (9 or 10 ``clk`` edges after the rise)
   * - Tile ``rst_n`` first high in cycle 0
     - Tile ``link_ready`` high from cycle 16
   * - ``rst_n`` falls
     - ``act_ready``, ``link_ready``, ``s_axi_awready``, ``s_axi_wready``
       and ``s_axi_arready`` low within 909 ps, without waiting for a clock
       edge, so no transfer is taken at an edge after they fall.
       ``link_valid`` low by the second ``clk`` edge, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` low by the second ``axi_clk`` edge
   * - Tile packet at ``pkt_*`` in cycle *t*, FIFO empty
     - Its ``pkt_free`` pulse in cycle *t* + 2, and a flit that it completes
       on ``link_data`` in cycle *t* + 2 when a credit is held
   * - ``link_credit`` pulse in cycle *t*, counter at 0
     - A waiting flit on ``link_data`` from cycle *t* + 3
   * - ``link_credit`` pulse lost in cycle *t*
     - ``credit_err`` pulse in cycle *t* + 2
   * - AXI write handshake edge
     - The register holds the new value from that edge
   * - Root issues a packet in cycle *t* (the cycle at whose end the root
       register is loaded), or holds a packet for core *n* without its
       credit in cycle *t*
     - Counted in ``ISSUED``, or in ``STALL[n]``, at the edge that ends
       cycle *t* + 2, so seen by a read whose handshake is at the edge that
       ends cycle *t* + 3 or later
   * - Pulse of a sticky ``ERROR`` or ``LINK_ERR`` event
     - The bit is set at the edge that ends the pulse's cycle
   * - Write of ``CTRL.ENABLE`` to 1
     - ``act_ready`` high within 2 cycles of the handshake edge
   * - ``CTRL.ENABLE`` first reads 0 in cycle *t*
     - ``act_ready`` low from cycle *t* + 1
   * - Group with ``act_last`` taken
     - Its set reads FULL in ``STATUS`` within 8 cycles, later by the cycles
       of a hold if the tile's first packet waits in one
   * - ``tck`` edge that leaves Update-DR of BIST_START
     - ``bist_active`` (``STATUS[6]``) set at the third ``clk`` edge after
       it, 2 to 3 ``clk`` cycles after it, or one edge later when the update
       meets the synchronizer's setup window. A ``STATUS`` read whose
       handshake is the edge that sets it reads 0 (rule R3). A refused
       request sets ``ERROR.BIST_REFUSED`` one edge later than a grant would
       set ``bist_active``
   * - ``bist_active`` rises
     - Done (``STATUS[7]``) exactly 2,564 ``clk`` cycles later
   * - Done rises
     - Seen by a BIST_STATUS capture at the fourth rising ``tck`` edge
       after it rises, not at the third
   * - Refused set
     - Seen by a BIST_STATUS capture at most 4 ``tck`` cycles later

The cycle relations of the packet pipeline (first flit and drain time) are
derived in the Specification, section Pipeline and latency.

Requests that meet
------------------

Each rule below gives the outcome where two requests meet on one register,
set or SRAM, or where an access comes in the first cycle after a reset. The
bench and the assertions check them. The Specification refers to them by
number.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Rule
     - Case
     - Outcome
   * - R1
     - A write to ``MASKn`` that lands at the edge at which set *n* samples
       its mask (the cycle of its first value read)
     - The drain takes the old value. The new value applies at the set's
       next drain.
   * - R2
     - A W1C write to ``ERROR`` or ``LINK_ERR`` in the cycle of a new pulse
       for that bit
     - The bit stays set. An event at an earlier edge is cleared, and one at
       a later edge sets the bit again.
   * - R3
     - A register read at the edge at which the register changes
     - The read returns the value held before that edge.
   * - R4
     - A read and a write of one register at the same ``axi_clk`` edge
     - The read returns the old value.
   * - R5
     - Fill and drain of one set
     - Cannot meet. A set takes writes only while FILLING, and its closing
       write reaches the macros one edge after it turns FULL, the reader's
       first read one edge later still. It is read only while DRAINING, and
       is EMPTY from the edge of its last read address. A tile's first
       packet waits at the packer input until that edge, so its first write
       reaches the macros one edge after the last read.
   * - R6
     - Read and write of one SRAM in one cycle
     - Never happens, in function or in BIST. An assertion checks every
       macro.
   * - R7
     - A BIST request at the edge at which ``CTRL.ENABLE``, ``act_ready``, a
       set state or a claim changes
     - ``bist_allowed`` and ``act_ready`` are judged on the values held
       before that edge. ``bist_allowed`` needs ``CTRL.ENABLE`` clear,
       ``act_ready`` low, both sets EMPTY and no tile taken for either set
       that has not yet issued its first value read.
   * - R8
     - ``CTRL.ENABLE`` set while BIST is active
     - ENABLE reads 1, but ``act_ready`` stays low and no drain starts until
       ``bist_active`` falls.
   * - R9
     - A link credit pulse in the cycle in which ``link_ready`` rises
     - Counted.
   * - R10
     - A link credit pulse at the pin in cycle *t* that finds the counter at
       31 in cycle *t* + 1
     - Counted when a flit goes out on ``link_valid`` in cycle *t* + 2,
       otherwise lost, with ``credit_err`` in cycle *t* + 2 and a
       ``LINK_ERR`` bit.
   * - R11
     - ``trst_n`` released before the synchronized reset is released
     - ``tap_valid`` stays clear. ``trst_n`` must be low at the first ``clk``
       edge after the release, or be pulsed low for at least 3 ``clk`` cycles
       afterwards.
   * - R12
     - ``rst_n`` during a BIST run
     - The run is cut short without ``bist_end``. Reset values apply, so
       ``CONTENTS_LOST`` reads 0.
   * - R13
     - A set whose sampled mask is zero
     - Read and dropped at the root, one packet per cycle. No flit, no credit,
       ``ISSUED`` unchanged.
   * - R14
     - A group that closes a tile
     - Its set reads FULL within 8 cycles of the group being taken.
   * - R15
     - ``CTRL.ENABLE`` written to 1
     - ``act_ready`` rises within two ``clk`` cycles of the write's handshake
       edge, unless another condition holds it low.
   * - R16
     - An AXI request valid at the first ``axi_clk`` edge after reset
     - Taken and answered at the next ``axi_clk`` edge. A read returns the
       reset value.
   * - R17
     - ``act_valid`` in the first cycle after reset
     - Not taken, because ``CTRL.ENABLE`` is 0 after reset.
   * - R18
     - ``link_credit`` in the first cycle after reset
     - Ignored, because ``link_ready`` is low until 16 cycles after reset.
   * - R19
     - The first ``tck`` edge after ``trst_n`` rises
     - Acts from Test-Logic-Reset. The functional ports are not affected.
   * - R20
     - SCAN_MODE or BIST_START after ``rst_n`` without a later ``trst_n``
     - No effect on the core (test mode and BIST selection read 0). A BIST
       request is ignored, not refused. IDCODE, BYPASS and BIST_STATUS work.
   * - R21
     - A group offered in the first cycle in which ``CTRL.ENABLE`` reads 0,
       or a BIST request near that cycle
     - The group is taken and stored as usual, because ``act_ready`` falls in
       the next cycle. BIST is granted only while ``act_ready`` is low and no
       group is in the ingress stages, so no group is written while
       ``bist_active`` is high. A request made while a tile's first groups
       are still in the ingress stages is refused, though both sets read
       EMPTY in ``STATUS`` then.
