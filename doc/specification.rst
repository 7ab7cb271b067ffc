Activation multicast broadcaster
================================

The broadcaster sits between the activation buffer and the 16 cores of the
camera NPU. It compresses each group of 16 INT8 activations once, stores one
layer tile in each of two ping-pong sets of SRAM, and multicasts a stored tile
to any subset of the cores, which decompress it themselves. It is built in
ASAP7 for 1.1 GHz at SS as two hardened levels. Eight identical port tiles
(``mcast_tile``, instances ``u_tile_0`` to ``u_tile_7``) sit under one top
(``mcast_top``), which holds the ingress, the two sets with their six SRAMs,
the reader, the root of the packet tree, the registers and the test logic.
These are also the level names that sign-off uses.

The ports, the register map and the TAP instructions are given in the
Interface note. This note gives the behaviour behind them, derives the main
sizes and budgets, and states the rules that the plan left open.

Data flow
---------

A group arrives on ``act_data`` with ``act_valid`` and ``act_ready``, one per
cycle. The compactor turns it into a packet, which is a 16-bit bitmap (bit *i*
set when byte *i* is nonzero) followed by the nonzero bytes in index order. A
packet is therefore 2 to 18 bytes long.

The packer appends the nonzero bytes to a 32-byte staging register and writes
each completed 128-bit word to the set that is filling, even words to value
bank 0 and odd words to value bank 1. Bitmaps go two to a 32-bit word of the
set's bitmap macro. A set holds 512 packets and 8,192 value bytes, which a
full-density layer tile of 512 groups fills completely. The set's packet count
is reset synchronously and is the only record of what the set holds. An SRAM
word that was not written since reset therefore cannot reach a core.

The reader drains FULL sets in the order in which they were filled. It keeps a
running byte offset and reads value words *w* and *w*\ +1 from the two banks in
the same cycle, which always covers a packet of up to 16 value bytes. The
packet is extracted from that 32-byte window, and bytes beyond its count are
forced to zero. The bitmap stream runs ahead of the value stream, because the
byte offset of a packet depends on the bitmaps before it. Bitmaps come two to a
word, and the bitmap macro is needed only every other cycle. The spare reads
keep it ahead. While one set drains, the reader already fetches the first
bitmap word of the next FULL set from that set's idle macro. A drain then
follows the previous one without a bubble.

The root holds one credit counter per core and a 4-entry skid buffer. It issues
a packet with the set's 16-bit destination mask only when each core in the
mask has a credit. The registered tree then fans the packet out through one
root register, two level-1 registers, four level-2 registers and the input
register of each tile. Tile *k* serves cores 2\ *k* and 2\ *k*\ +1.

Each core port in a tile has a packet FIFO of ``FIFO_DEPTH`` entries, a byte
aligner that packs packets back to back into 144-bit flits, and a link sender
that spends one link credit per flit.

Packet and flit formats
-----------------------

The packet bus at the root is 170 bits wide.

========== ===== ====================================================
Field      Bits  Meaning
========== ===== ====================================================
valid      1     A packet is present in this cycle
last       1     Last packet of the layer tile
mask       16    Destination cores, core 0 in bit 0
bitmap     16    Nonzero map of the group
count      5     Nonzero bytes, 0 to 16
values     128   Nonzero bytes, left-packed, zero beyond the count
tag        3     Layer-tile sequence number modulo 8
========== ===== ====================================================

Each level narrows the mask to the cores below it. A level-1 register keeps 8
mask bits (162 bits in all), a level-2 register 4 (158 bits) and a tile input
register 2 (156 bits). The tree registers pass all packets, and a tile
puts a packet into the FIFO of core *c* only when ``pkt_valid`` and
``pkt_mask[c]`` are both set.

The link carries each core's byte stream, which is its packets back to back.
A packet on the link is its bitmap (low byte first) followed by its nonzero
values in index order, with no count field, since the core recovers the count
from the bitmap. A packet may span two flits. A flit holds 18 bytes with the
first byte of the stream in bits 7:0. Each layer tile starts in a new flit.
Its last flit carries ``link_last``, is padded with zero bytes, and gives the
number of valid bytes (1 to 18) on ``link_bytes``. The other flits carry 18
bytes. ``link_tag`` carries the tile's tag in each flit. A last flit that
happens to be full carries 18 on ``link_bytes`` and ``link_last`` high.

The tag counts the layer tiles stored since reset, modulo 8. The first tile
stored after reset has tag 0. A tile cut at 512 groups counts once, and the
dropped groups that follow it do not count.

Pipeline and latency
--------------------

We count cycles from the set's first read. Cycle 0 is the cycle in which the
reader's address register is loaded with the addresses of the set's first
value words, and a
stage listed against cycle *c* is loaded at the clock edge that ends cycle *c*.
Packet *j* of the set follows packet 0 by *j* cycles when nothing blocks it.

===== =====================================================================
Cycle Stage
===== =====================================================================
0     Read address register (bitmap word, value bank 0 and value bank 1)
1     SRAM access
2     Read data register, set selected
3     Extraction into the root register, or into the skid buffer when the
      root is blocked
4     Tree level 1
5     Tree level 2
6     Tile input register
7     FIFO (bypassed when empty), aligner, flit register at the port
8     Flit visible on ``link_data`` at the core port
===== =====================================================================

A flit leaves in the cycle after the packet holding its eighteenth byte
reaches the aligner. Packet *j* reaches the aligner in cycle 7 + *j*, and a
flit completed by packet *j* is at the port in cycle 8 + *j*. The latency figures
follow from this.

* **First flit.** When the first packet fills a flit (16 nonzero bytes), the
  first flit is at the port in cycle 8. In general it arrives in cycle 8 + *k*,
  where *k* is the index of the packet that holds the tile's eighteenth byte, or
  of the last packet when the tile holds fewer than 18 bytes. The bound of 10
  cycles therefore holds for each tile whose first three packets hold at least
  18 bytes. A sparser start cannot form a flit in 10 cycles with any pipeline,
  and its latency is the formula above.
* **Drain.** The last packet reaches the aligner in cycle *N* + 6. If the bytes
  still held by the aligner (at most 17) and the last packet fit in one flit,
  the last flit is at the port in cycle *N* + 7 and the drain takes *N* + 8
  cycles, counting cycle 0. If they do not fit, a full flit leaves in cycle
  *N* + 7 and the last flit in cycle *N* + 8, for a drain of *N* + 9 cycles.
  A tile of full-density packets always takes *N* + 8.
* **Back to back.** The next set's cycle 0 is the cycle after the current set's
  last read, and a stream of tiles drains at one packet per cycle. When a tile
  ends with two flits, the aligner sends the second in the cycle in which the
  next tile's first packet arrives, and that packet waits one cycle in the
  FIFO. The next tile's first flit is then one cycle later than the formula,
  at cycle 9 for a dense start.

The requirement allows 10 cycles to the first flit and *N* + 10 for the drain.
One aligner stage leaves 2 spare cycles for a dense start and 1 for the worst
drain. A second aligner stage is the only use allowed for them, and the tree
gets no further registers.

The reader reads ahead only while the skid buffer can take every read in
flight. Three reads can be in flight (address, SRAM and data register stages)
and one packet sits at the extraction. Four entries are therefore enough, and
the SRAM outputs need not be held.

The bench measures the drain from cycle 0 (taken from the reader's address
register) to the last flit of the tile at the last addressed port, inclusive.
The workload run prints ``FIGURE drain_overhead_cycles``, the worst drain time
less *N*, which must be 10 or less.

Flow control
------------

Root credits
~~~~~~~~~~~~

The root keeps one credit counter per core, set to ``FIFO_DEPTH`` by reset. An
issue takes one credit from each core in the mask. A tile returns a one-cycle
``pkt_free`` pulse for a core when that core's aligner takes an entry from the
FIFO, whether the entry was stored or bypassed. The pulse leaves a register in
the tile and updates the root counter at the next edge with no further
register. For each core the sum of four numbers is ``FIFO_DEPTH`` in each
cycle:

* the core's root credits
* packets addressed to the core in the tree registers and the tile input
  register
* entries in the core's FIFO
* free pulses for the core on their way to the root

A FIFO therefore cannot overflow, and a core with no credit holds the root.

The credit loop is 6 cycles long. A packet issued in cycle 3 is in the tile
input register in cycle 6 and reaches the aligner through the bypass in cycle
7. Its free pulse is at the tile pin in cycle 8 and raises the counter at the
end of cycle 8, and the credit is used again in cycle 9. To issue one packet
per cycle to one core, 6 credits must be out at once, which needs a
``FIFO_DEPTH`` of at least 6. The sizing range is therefore 6 to 12, inside the 4 to 12 that the
requirements accept. The depth is set within it at the first synthesis to
bring the tile nearest 22,000 cells (see Sizes).

Link credits
~~~~~~~~~~~~

A flit goes out only when the link sender holds a link credit, and each flit
spends one. The sender's counter is 0 after reset. Each counted
``link_credit`` pulse adds one, up to 31. A pulse counts only in a cycle in
which ``link_ready`` is high at the port. A pulse that would take the counter
past 31 (counting a flit sent in the same cycle) is lost and sets the core's
bit in ``LINK_ERR``.

``link_ready`` is low while the tile is in reset and rises 16 cycles after the
reset ends (``LINK_READY_DELAY``). With cycle 0 the first cycle in which the
tile's ``rst_n`` is high, ``link_ready`` is high from cycle 16 on, and a pulse
in cycle 16 counts. The delay is longer than the round trip of the link. A
core that sees ``link_ready`` fall during a reset of the block has therefore
stopped sending credits before the rise.

On each rise of ``link_ready`` the core returns its buffer depth in pulses.
After that it returns one pulse per flit that it frees. When ``link_ready``
falls, the core discards the flits it holds and the credit pulses it has not
yet sent, returns no credit for them, and ends any partial layer tile. The
tile's counter and the core's free slots therefore agree again after each
rise, whatever was in flight at the fall.

Slow cores
~~~~~~~~~~

An aligner with no link credit stops taking packets. Its FIFO fills, the
core's root credits run out, and the root holds the set that is draining, so
one slow core throttles all cores of its group. Sets drain in fill order, so
the next set waits behind it whatever its mask, and ingress stops once both
sets are occupied. ``STALL[n]`` counts the cycles in which the root held a
packet addressed to core *n* while core *n* had no credit, which shows the slow
core.

Sets and the hand-off between packer and reader
-----------------------------------------------

Each set is in one of four states. The packer owns a set while it is EMPTY or
FILLING and the reader owns it while it is FULL or DRAINING. A fill pointer
and a drain pointer name the set that fills next and the set that drains next.
Both point to set 0 after reset.

=========== ============================= ====================================
State       Entered when                  Left when
=========== ============================= ====================================
EMPTY       Reset, end of drain, or end   The packer accepts the first group
            of BIST                       of a tile for this set
FILLING     The first group is accepted   The tile is closed and its last
                                          value and bitmap words are written
FULL        Last words written            The reader starts the drain
DRAINING    The reader issues the first   The reader issues the set's last
            value read and captures the   read (the drain pointer toggles)
            set's mask
=========== ============================= ====================================

A tile is closed by a group with ``act_last``, or by its 512th group. The fill
pointer toggles when the closing group is taken. The packer flushes the
staging register and a half-filled bitmap word before the set becomes FULL.

A FULL set starts to drain when it is the next set to drain, ``CTRL.ENABLE``
is set, BIST is not active and the reader has issued the last read of the
previous set. ``COUNTn`` counts the packets written while the set fills and
holds that number while it is FULL and DRAINING. It reads 0 when the set is
EMPTY.

The first group of a tile waits until the set that fills next is EMPTY, and
the later groups of a tile go to its FILLING set. ``act_ready`` is registered
from the values that ``CTRL.ENABLE``, ``bist_active`` and the set states take
at the same edge, so it is low in each cycle in which ENABLE is clear or BIST
is active. A set's clock gate opens for each access on its macro pins.

Ingress and the drain do not meet on one set. A set is written only while it
is FILLING and read only while it is FULL (the bitmap prefetch) or DRAINING.
It turns EMPTY when its last read address is issued, and that read reaches the
macros at the next edge. The first group of the next tile for that set is
taken one edge after that at the earliest, and the packer writes a group two
cycles after it is taken, which puts the first write well after the last read.

Control
-------

AXI4-Lite (32-bit data, 12-bit address) runs on ``axi_clk``. The registers are
listed in the Interface note. With ``CTRL.ENABLE`` clear, ingress is refused
(``act_ready`` low) and no set starts to drain, but a drain already under way
finishes. A set captures its mask from ``MASKn`` when it starts to drain, and a
mask written during a drain takes effect at that set's next drain. A set whose
captured mask is zero is read and dropped at the root at one packet per cycle.
Its packets are not issued, take no credit, send no flit and are not counted
in ``ISSUED``.

``ISSUED`` and ``STALL[n]`` are 32-bit counters in the ``clk`` domain that
wrap. They are cleared only by reset.

Errors and limits
-----------------

* **Long tile.** A tile with no ``act_last`` by its 512th group is closed at
  that group, which is marked last as if it carried ``act_last``. Later groups
  up to and including the next ``act_last`` are accepted and dropped, and
  ``ERROR.OVERFLOW`` is set. While groups are dropped, ``act_ready`` does not
  wait for a set.
* **Link credit overflow.** A credit beyond 31 is lost and sets the core's
  ``LINK_ERR`` bit, which also shows as ``ERROR.LINK``. The tile signals it to
  the top with a one-cycle ``credit_err`` pulse.
* **BIST refused.** A BIST start request at the wrong time is refused and sets
  ``ERROR.BIST_REFUSED`` (see Memory BIST).
* **Contents lost.** The end of each BIST run empties both sets and sets
  ``ERROR.CONTENTS_LOST``.

Each sticky bit is held in a ``clk``-domain flop, because a one-cycle event
could otherwise fall between two ``axi_clk`` edges.

================================== =============================================
Limit                              Value
================================== =============================================
Packets per set                    512
Value bytes per set                8,192 (256 words in each of two banks)
Packet length                      2 to 18 bytes
Link credits held per core         31
Layer-tile tag                     Modulo 8
``FIFO_DEPTH``                     6 to 12, planned 8
Counters (``ISSUED``, ``STALL``)   32 bits, wrapping
================================== =============================================

Clocks and clock gates
----------------------

============= ================================================== ===============
Clock         Source                                             Period
============= ================================================== ===============
``clk``       Port                                               909 ps, 10 ns
                                                                 in shift
``axi_clk``   Clock gate on ``clk`` with enable ``axi_phase``    1.818 ns
``tck``       Port, asynchronous to ``clk``                      20 ns
============= ================================================== ===============

The chip's clock controller divides the core clock for its 550 MHz fabric and
drives ``axi_phase`` high in the core cycle that ends with a rising edge of the
fabric clock. The gate passes those ``clk`` pulses only. ``axi_clk`` therefore
rises with the fabric clock and stays high for half a ``clk`` period. It is defined
as a clock generated from ``clk`` on the gate output with source edges 1, 2
and 5 (a divide by 2 with 25% duty). ``axi_clk`` and ``clk`` are timed
together, and each path between them has one ``clk`` period. The ``axi_clk``
gate has no reset term. Its enable is ``axi_phase`` and its test enable
``scan_en``, because the AXI domain must not see an edge that the fabric does
not make.

The other functional clock gates are held open while the synchronized reset is
asserted, to give each flop with a synchronous reset its edges. At the top
this term is masked while test mode is set, and it cannot change what capture
does. The tile has no test mode input. Its gates keep the reset
term, which is harmless in capture because the tile's ``rst_n`` comes from the
non-scan reset synchronizer and is held high during a test.

=========================== ======= ================================================
Gate                        Level   Enable besides reset
=========================== ======= ================================================
``axi_clk``                 Top     ``axi_phase`` (and no reset term)
Set 0, set 1                Top     Any access on the set's macro pins (a write, a
                                    read or the bitmap prefetch), or BIST active
BIST read data register     Top     A BIST read returning
Tile input data register    Tile    A packet addressed to either of the tile's cores
FIFO entry                  Tile    A push into that entry (one gate per entry)
Aligner residue             Tile    An entry taken from the FIFO
Flit register               Tile    A flit sent
=========================== ======= ================================================

The gates hold datapath registers. Valid bits, pointers, counters and the link
senders run on the ungated clock.

The test enable of each gate is ``scan_en``. Shift therefore clocks all flops from
``clk`` (the AXI domain included), and capture runs the functional enables,
with ``axi_clk`` at 550 MHz from ``axi_phase``.

Crossings between ``tck`` and ``clk`` use two-stage synchronizers (``trst_n``
and the BIST selection into ``clk``, and the BIST status flags into ``tck``).
The status flags change once per run and are read long after they settle.
Test mode is static during a test. It crosses as a static signal into one flop
of the test control register, with no synchronizer, and takes case analysis in
the test modes.

Resets
------

``rst_n`` is asserted asynchronously and released through
``mcast_reset_sync``, which has two synchronizing stages and four more that
stretch the reset. The synchronized reset is released at the sixth rising
edge of ``clk`` after ``rst_n`` rises. The core domain, the AXI domain and the
tiles all take it, and their control flops reset synchronously. Because the
stretch holds the reset for six ``clk`` cycles, each AXI flop receives at
least two ``axi_clk`` edges in reset while ``axi_phase`` toggles. Datapath
flops and the SRAMs are not reset. ``trst_n`` resets the TAP asynchronously,
as IEEE 1149.1 requires.

What each reset does
~~~~~~~~~~~~~~~~~~~~

================================ ================================ ================================
State                            ``rst_n`` alone                  ``trst_n`` alone
================================ ================================ ================================
Registers and counters           Reset values (0)                 Kept
Set states, counts, pointers     EMPTY, 0, set 0                  Kept, unless BIST was active
                                                                  (then as at the end of BIST)
Root credits                     ``FIFO_DEPTH`` for each core     Kept
Packets in flight                Dropped (valid bits and          Kept, traffic goes on
                                 pointers cleared)
Link credit counters             0, ``link_ready`` low, then      Kept
                                 high after 16 cycles
Tag counter                      0                                Kept
BIST flags, ``bist_active``      Cleared, any run is cut short    Kept. An active run ends
                                                                  (``bist_end``)
Test control register            Cleared (``tap_valid``, test     Test mode and BIST selection
                                 mode, BIST selection)            fall, ``tap_valid`` is set
TAP (IR and data registers)      Kept                             Test-Logic-Reset, IDCODE,
                                                                  ``bist_select`` and the scan
                                                                  mode bit cleared
SRAMs and datapath flops         Kept but unreachable (counts 0)  Kept
================================ ================================ ================================

The registers are ``CTRL``, ``MASKn``, ``ERROR``, ``LINK_ERR``, ``ISSUED`` and
``STALL[n]``. The packets in flight are those in the reader, the skid buffer,
the tree, the tile FIFOs and the aligners. The BIST flags are done, the six
pass flags and the refused status.

Ports in reset
~~~~~~~~~~~~~~

While the core domain is in reset, no port accepts a transfer.
``act_ready``, ``link_valid``, ``link_ready`` and the AXI ready and valid
outputs are low, ``link_credit`` pulses are ignored and AXI requests are not
taken. How soon they fall is given in the Interface note, section Timing
relations. A data output that has its own valid (``link_data``,
``link_bytes``, ``link_last``, ``link_tag``, ``s_axi_rdata``) may hold any
value, unknown included, while that valid is low. ``trst_n`` alone quiets only
``tdo_en``.

A reset of the block alone in mid-traffic loses what it held. Groups taken at
the ingress, stored tiles and flits not yet sent are gone. An AXI transfer
under way when ``rst_n`` falls gets no response. The fabric must therefore not
reset the block with a transfer outstanding unless it also resets its own side. A
group offered to the ingress when the reset came is not part of any stored
tile, and the rest of that input tile must not be offered as a new tile.

The first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI request at the first ``axi_clk`` edge after the reset is served
normally. Ingress and link credits are not taken then, because
``CTRL.ENABLE`` is 0 and ``link_ready`` is low. The outcomes are rules R16 to
R20 of the Interface note, section Requests that meet.

Restart after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~

Silicon state is not assumed to start at zero, and a reset of the block alone
loses the same state as power loss does, apart from the SRAM words, which stay
unreachable. After either, software and the chip must follow this sequence.

1. Keep ``clk`` and ``axi_phase`` running and hold ``rst_n`` low for at least
   2 ``clk`` cycles. At power-on, hold ``trst_n`` low as well.
2. Release ``rst_n``. The block leaves reset 6 ``clk`` cycles later, and each
   ``link_ready`` rises 16 cycles after that.
3. Read ``ID`` and ``CAPS``. Check that ``STATUS`` shows both sets EMPTY and BIST
   not selected, and that ``COUNT0``, ``COUNT1`` and ``ERROR`` read 0.
4. Write ``MASK0`` and ``MASK1``.
5. Restart the activation buffer at the first group of a layer tile. Every
   tile that was stored, in flight or partly delivered is lost, and the cores
   have discarded their partial tiles at the fall of ``link_ready``. The next
   tile stored has tag 0.
6. Set ``CTRL.ENABLE``.

Before the TAP can select scan or BIST again, ``trst_n`` must be pulsed (see
The TAP and the core).

After ``trst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~

Traffic is not affected unless BIST was active. In that case the run ends as
described under Memory BIST, both sets are EMPTY and ``ERROR.CONTENTS_LOST``
is set. Software clears the bit, reloads the tiles from the first group of a
layer tile, and sets ``CTRL.ENABLE`` if it had cleared it.

Modes
-----

The modes carry the names that sign-off uses. The tile has ``func``,
``shift`` and ``capture``.

=========== ========= ============ =========== ================================================
Mode        ``clk``   ``scan_en``  Test mode   Held constant
=========== ========= ============ =========== ================================================
``func``    909 ps    0            0           ``rst_n`` and ``trst_n`` high after reset, BIST
                                               not active
``shift``   10 ns     1            1           ``rst_n``, ``trst_n`` high, ``tck`` stopped with
                                               SCAN_MODE loaded, all clock gates open
``capture`` 909 ps    0            1           ``rst_n``, ``trst_n`` high, ``tck`` stopped, reset
                                               term of the top's gates masked, BIST refused
``bist``    909 ps    0            0           BIST active, ``act_ready`` low, no drain starts,
                                               set gates open, ``tck`` running
=========== ========= ============ =========== ================================================

In ``capture``, ``axi_clk`` runs at 1.818 ns from ``axi_phase``, never at the
core rate. In ``bist`` the AXI registers stay readable.

Test
----

Scan
~~~~

The design is full scan with ASAP7 scan flops, swapped in after the floorplan
and stitched in placement order after the first global placement. The flops
left out are those that hold or feed the test mode:

* the TAP flops
* the test control register (``tap_valid``, test mode and BIST selection)
* the reset synchronizer
* the synchronizers that feed the test control register

If the reset synchronizer were scanned, a zero shifted into it would reset the
test control register and end test mode in mid-shift. Note that the
synchronous reset terms of the scanned flops are then constant in capture.

Each top-level chain *i* is a segment of top flops followed by chain *i* mod 4
of tile *i*/4, and each tile exposes 4 chains. A lockup latch (a low-transparent
latch clocked from the launching side) is placed wherever a chain crosses a
tile boundary or passes between clock branches. At the top the branches are
the ungated ``clk`` tree, ``axi_clk``, the two set gates and the BIST data
gate. Inside a tile the gates sit at the leaves of one balanced tree, and the
tile's chains need no latch of their own.

Chain lengths must stay at or below 1,000 flops and within 5% of the longest.
We estimate 3,260 scan flops in a tile at depth 8 (FIFOs 2,448, input register
156, aligner residue and flit registers about 610, control about 50) and 3,600
in the top (tree and skid buffer 1,640, ingress and packer 590, reader 550,
registers and counters 640, the rest about 180). A tile chain then holds 815
flops and a top segment 112 or 113, and a top-level chain holds 927 or 928.
Because all tiles are the same, the chains are within 0.2% of the longest.

Each FIFO entry adds 306 flops to a tile (153 bits for each of two cores), so
4 tile chains hold only up to depth 8.

======== ============== ============= =============== ===============
Depth    Flops per tile Tile chains   Top chains      Longest chain
======== ============== ============= =============== ===============
6        2,648          4             32              774
8        3,260          4             32              928
9        3,566          5             40              803
10       3,872          5             40              865
12       4,484          5             40              987
12       4,484          6             48              822
======== ============== ============= =============== ===============

A depth above 8 therefore changes ``TILE_CHAINS`` and with it the width of
``scan_in`` and ``scan_out`` at both levels. At depth 12 we would take 6 tile
chains, because 987 leaves too little room for the estimate's error. The
counts are set again from the flop counts of the first synthesis.

The TAP and the core
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 and sits on the west edge (``tck``, ``tms``,
``tdi``, ``tdo``, ``tdo_en``, ``trst_n``). Its instructions are listed in the
Interface note. It reaches the core only through the test control register in
the ``clk`` domain, which holds these three selections.

* ``tap_valid`` is cleared by the synchronized ``rst_n`` and set in any cycle
  in which the core is out of reset and the synchronized ``trst_n`` is low.
* Test mode is the scan-mode bit of the TAP, registered once (it is static),
  and reads 0 while ``tap_valid`` is clear.
* The BIST selection is the synchronized ``bist_select`` bit of the TAP, and
  reads 0 while ``tap_valid`` is clear.

An unreset TAP (unknown in four-state simulation) therefore cannot reach
the core. After ``rst_n`` the TAP must be reset again with ``trst_n`` before it
can select scan mode or BIST. For ``tap_valid`` to be set, ``trst_n`` must be
low for at least 3 ``clk`` cycles while the core is out of reset. At power-on
this means releasing ``trst_n`` at least 10 ``clk`` cycles after ``rst_n``
(6 for the reset synchronizer, 2 for the ``trst_n`` synchronizer and 2 of
margin), or pulsing it again later. IDCODE, BYPASS and BIST_STATUS work
whether or not ``tap_valid`` is set.

A scan test runs as follows. Reset the block and pulse ``trst_n`` as above,
load SCAN_MODE with 1 and wait 3 ``clk`` cycles, then stop ``tck`` and run the
shift and capture cycles with ``rst_n`` and ``trst_n`` high.

Memory BIST
~~~~~~~~~~~

The TAP holds a ``bist_select`` bit. Update-DR of BIST_START loads it with the
bit shifted in, and ``trst_n`` or Test-Logic-Reset clears it. A rise of its
synchronized copy (qualified by ``tap_valid``) is a start request.

* A request is granted when ``bist_allowed`` holds (``CTRL.ENABLE`` clear and
  both sets EMPTY) and test mode is clear. ``bist_active`` rises, done and the
  six pass flags clear, and the march runs over all six macros in parallel at
  the core clock.
* Otherwise ``bist_refused`` pulses for one cycle. It sets
  ``ERROR.BIST_REFUSED`` and the refused bit of BIST_STATUS, which holds until
  the next request or ``rst_n``. Nothing else changes. The selection stays high
  in the TAP, and a later request needs BIST_START with 0 and then with 1.
* ``bist_active`` stays high until the synchronized selection falls
  (BIST_START with 0, Test-Logic-Reset or ``trst_n``).
* The march ends with done and the six pass flags set at the same edge. They
  hold until the next granted start or ``rst_n``. In the TAP, done passes one
  more flop than the flags, so a capture that sees done also sees the flags
  that were set with it.
* When ``bist_active`` falls, finished or not, ``bist_end`` pulses. Both sets
  become EMPTY with counts 0, both pointers return to set 0 and
  ``ERROR.CONTENTS_LOST`` is set. A march cut short leaves done at 0.
* While ``bist_active`` is high, ``act_ready`` is low, no set starts to drain
  and the set clock gates are open. Packets already issued before the start
  continue to the cores, since they no longer need the SRAMs.

The march is March C- with solid backgrounds (all zeros and all ones) over the
full width of each macro. It makes 10 accesses to each of the 256 words, so
done rises within 2,600 ``clk`` cycles of ``bist_active``. A pass flag is 1
when no read of its macro mismatched. The flags are in the macro order below,
in ``STATUS[13:8]`` and in bits 5:0 of BIST_STATUS, where they read 0 until
done is seen.

===== ==========================
Flag  Macro
===== ==========================
0     Set 0, value bank 0
1     Set 0, value bank 1
2     Set 0, bitmap
3     Set 1, value bank 0
4     Set 1, value bank 1
5     Set 1, bitmap
===== ==========================

Outcomes where requests meet
----------------------------

The plan left open what happens where two requests meet on one register, set
or SRAM, and what an access does in the first cycle after each reset. We fixed
each outcome as a numbered rule (R1 to R21) in the Interface note, section
Requests that meet, because each is seen at the ports or registers. The bench
and the assertions check them. In short:

* a register read or a mask capture at the edge of a write sees the old value
* a sticky event at the edge of its W1C clear wins
* fill and drain do not meet on one set, and no SRAM is read and written in one
  cycle, in function or in BIST
* a BIST request is judged on the register values held before its edge
* a link credit in the cycle in which ``link_ready`` rises counts, and one at
  31 counts only when a flit leaves in the same cycle
* an AXI request at the first ``axi_clk`` edge after reset is served, while
  ingress waits for ``CTRL.ENABLE`` and credits wait for ``link_ready``

Floorplan and clocking
----------------------

Tile
~~~~

The tile is square, at 58% utilization counted on the scan netlist plus 10%
for the clock tree and hold buffers that come later. At 22,000 cells with
3,300 scan flops (``SDFHx1``, 0.365 um²) and 18,700 other cells at an
estimated 0.08 um² each, the scan netlist covers about 2,700 um². Hence:

    2,700 um² × 1.10 / 0.58 = 5,120 um², a side of about 71 um

The side is taken again from the first synthesis's scan netlist. The tile
routes to M6.

The packet bus, ``pkt_free``, ``credit_err``, clock, reset and scan pins are
on the south edge. Both core links, ``link_ready`` and ``link_credit`` are on
the north edge, core 2\ *k* over the west half and 2\ *k*\ +1 over the east
half. The north edge carries 312 pins, on average one per 0.23 um of a 71 um
edge.

Top
~~~

The eight tiles stand in one row along the north edge, with channels of 10 um
or less. At 8 um channels the row is 8 × 71.6 + 7 × 8 = 629 um, about 630 um
wide. The required 5:1 then allows 126 um of height and leaves about 55 um
below the tiles.

The value macros (``fakeram_256x128``) are 16.72 um wide and 84 um tall, the
bitmap macros (``fakeram7_256x32``) 8.36 by 42 um. Standing unrotated, they make
the top 71 + 84 + about 15 um of logic channel, that is about 170 um tall and
about 3.7:1. Turned R90 or R270, they form one row of 4 × 84 + 2 × 42 = 420 um
by 16.72 um, about 17 um high, under the centre of the tile row with their pins
facing the logic channel. After the row and its halos, about 33 um of height
is left for the top's own logic, a band of about 20,000 um². That logic needs
about 4,700 um² at 52% (3,600 scan flops and 14,400 other cells), which leaves
room in the band for the tree's repeaters and the routing.

Turned, the macros' 24 nm M4 pin squares lie on a horizontal edge, where a
via's M4 enclosure runs along the edge into the macro's M4 obstruction, and
their M4 supply stripes run upright. The first floorplan of the top tries the
turned row and checks pin access and the supply connection at its first global
and detailed route. It is kept if both are clean. Otherwise the macros stand
unrotated at about 3.7:1 and the aspect is recorded as missed with that cause.

The root sits below the gap between tiles 3 and 4, so no tile is more than
about 330 um from it. The level-1 registers sit below tiles 1 to 2 and 5 to 6,
and the level-2 registers below each tile pair. No tree stage then spans more
than about 160 um. The writer sits between the SRAMs and the south-edge
ingress pins. The top routes to M7.

====== =========================================================================
Edge   Pins
====== =========================================================================
North  ``link_*``, ``link_ready`` and ``link_credit``, above their tile
South  ``act_*``, ``s_axi_*``, ``axi_phase``, ``clk``, ``rst_n``
West   TAP, ``scan_en``, ``scan_in``, ``scan_out``
====== =========================================================================

Clock tree
~~~~~~~~~~

The ``clk`` pin is on the south edge and the tree spreads along the tile row.
The tile's clock insertion delay is taken from its timing model, and the top
balances each tile's ``clk`` pin earlier by that amount. The tile's flops and
the top's flops then see the same mean arrival. Port registers must lie within
5% of the period (45 ps) or 30 ps of the mean arrival. The scan chains still
cross tiles at differing insertion delays, which is why each crossing gets a
lockup latch.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's port budgets are derived from the top's so that the two levels add
up within 909 ps, less 30 ps of setup uncertainty, which leaves 879 ps to
share. Budgets count from the mean clock arrival at the port registers. The
tile's external delay holds everything outside the tile, the top's own wire
and buffers included.

============================== ========= ========= ====================================
Tile port                      Outside   Inside    What the outside share covers
============================== ========= ========= ====================================
``pkt_*``                      650 ps    229 ps    Level-2 register clock-to-output
                                                   and up to about 100 um of buffered
                                                   wire, with room for the tree's
                                                   repeaters
``pkt_free``, ``credit_err``   700 ps    179 ps    Up to 330 um of wire to the root,
                                                   the counter update and its setup
``link_*`` outputs             600 ps    279 ps    450 ps beyond the top's ports and
                                                   150 ps for the top's port buffer
                                                   and wire
``link_credit``                600 ps    279 ps    As for the link outputs
``rst_n``                      400 ps    479 ps    Reset synchronizer output and its
                                                   buffered tree across the row
``scan_in``, ``scan_out``      600 ps    279 ps    As for the links (``scan_en`` is
                                                   held low by case analysis outside
                                                   shift)
``scan_en``                    500 ps    9.47 ns   In ``shift`` only, at 10 ns
============================== ========= ========= ====================================

Each input and output takes a minimum external delay of 0, as at the top, so
each level meets hold on its own. The tile registers each input bus and
``link_credit`` on entry and drives each output from a register, so its own
shares need only a register, a buffer and the wire to the pin. The reset is
the exception, because it fans out inside the tile to all control flops and
gate enable, and it keeps the larger share. The ``pkt_free`` path is the
longest single-cycle wire of the design, and the top keeps most of the period
for it. Flat timing across both levels checks that the budgets add up.

Power
-----

Each tile has M1 rails, M5 and M6 straps, and its supply pins on M6. The top
adds M7 straps over everything, and M8 and M9 straps fed from a 50 um bump
array with VDD and VSS bumps alternating in a checkerboard over the whole
outline. Sign-off feeds each rail at its bumps' positions, with pad-sized feed
points.

Peak load is a full-density broadcast to all cores with no backpressure, with
one set filling while the other drains. All six macros are then active. At
2.5 mW for each active 256x128 macro and 0.8 mW for each 256x32, the macros
draw 4 × 2.5 + 2 × 0.8 = 11.6 mW (an estimate from the abstract model). The
logic's share comes from the workload run's activity.

The limit is 3% static drop per rail at 1.25 times the peak load. Static drop
scales with current, and at the peak load itself it must stay below
3% / 1.25 = 2.4%. The two levels' drops add, and we split the limit between
them:

=========== ========= =====================================================
Level       Share     Reason
=========== ========= =====================================================
Tile        0.5%      Fed over its whole M6 grid, which keeps the drop small
Top         1.9%      Carries the current of all tiles from the bumps
Sum         2.4%      3% at 1.25 times the peak load
=========== ========= =====================================================

The tiles are power-dense, which makes the tile's 0.5% the harder share.

Sizes
-----

====== ============================================ ================
Level  Unit                                         Estimate (cells)
====== ============================================ ================
Top    Ingress register and compactor               2,500
Top    Packer and set control                       3,000
Top    Reader                                       3,000
Top    Root (credits, skid buffer, issue)           2,000
Top    Tree registers and repeaters                 2,500
Top    AXI4-Lite registers and counters             1,500
Top    TAP, memory BIST and SRAM input selection    2,500
Top    Clock gates, synchronizers                   300
Tile   Input register                               300
Tile   Two packet FIFOs at depth 8                  6,000
Tile   Two byte aligners                            8,000
Tile   Two link senders, clock gates                1,500
====== ============================================ ================

The tile units add up to 15,800 cells at depth 8 and about 18,800 at depth 12,
below the 22,000 that the requirements estimate. The first synthesis counts
the cells, and ``FIFO_DEPTH`` is then set within 6 to 12 to come nearest
22,000. If the tile is still off, the planned size is corrected and nothing is
added or cut to reach it. The chain counts follow from the flop count at that
depth (see Scan). The whole design is about 194,000 cells placed (8 × 22,000 +
18,000) plus the six SRAMs.

Verification
------------

A reference model gives the expected flit stream of each core, and the
flow-control protocol and the set hand-off are model-checked (below). The
self-checking testbench is written from this
note and the Interface note, not from the RTL. Its workload run is the peak
load above and gives the activity for power. The bench runs and scripts that
cover each review finding are listed in the Design review.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the flow-control protocol and the set hand-off at the
smallest sizes at which requests collide.

* The flow-control model has one tile with two cores, ``FIFO_DEPTH`` 2, a core
  buffer of 2 flits, three layer tiles of two packets, and one reset of the
  broadcaster alone at any point. The mask of each drain is free, so each
  order of a mask write against its capture is covered. It checks that the
  root credits cover the FIFO, that no flit is sent without a credit, and that
  every packet reaches its cores.
* The set pipeline model steps one clock cycle per rule through the ingress,
  the compactor and packer stage, both sets, the read stages, the bitmap
  prefetch, the skid buffer and the root, with sets of two packets. Groups,
  ``act_last``, ``CTRL.ENABLE``, the BIST selection and a blocked root are
  free inputs in each cycle. It checks that the skid buffer holds every read
  in flight, that one set drains at a time, that no set is read while it
  fills, that no macro is accessed with its clock gate closed or read and
  written in one cycle, that nothing functional touches the SRAMs during
  BIST, that no unwritten word is read, that packets reach the root once and
  in order, and that each stored packet reaches the root.

Both passed in the ``make model`` run on the models of commit 4405755
(4,467,218 states in 79 s and 288,384 states in 25 s). The models found each
of the rules below necessary, and the run also checks that removing any one
of them gives its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Counterexample without it
   * - The core drops unsent credits when ``link_ready`` falls
     - A flit sent without a credit
   * - ``link_ready`` rises only after the credit round trip
     - A flit sent without a credit
   * - The tree valid bits are reset
     - Root credits no longer cover the FIFO
   * - The reader reads ahead only while the skid buffer can take every read
       in flight
     - Skid buffer overflow
   * - A set turns FULL only once its last write is done
     - A read and a write of one set in one cycle
   * - ``act_ready`` is registered from the values that ENABLE, BIST and the
       set states take at that edge
     - A write to a set that the packer does not own
   * - A set's clock gate opens for each access on its macros
     - A read with the set's clock gate closed
   * - The first group of a tile waits for an EMPTY set
     - A tile started in a set that is not EMPTY

Two choices were left free, because the model passes with either. The fill
pointer may toggle with the closing group or when the set turns FULL, and a
set may turn EMPTY at its last read address or after that read's macro edge.
The design takes the first of each.

The models leave out the packet contents (a packet is its tag and index), the
byte aligner (one packet per flit), the AXI domain, the TAP and its
synchronizers (the BIST selection is an input of the cycle) and all sizes
beyond those above.
