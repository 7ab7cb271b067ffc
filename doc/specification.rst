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
sizes and budgets, and states the rules that the plan left open. Figures from
runs name the run, which is recorded in the run records of the repository.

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
keep it ahead. The packer keeps the first bitmap word of each tile in a
register and hands it to the reader when the set turns FULL. The reader's own
bitmap reads of a set therefore start at word 1, and no bitmap macro is read
while the other set may still be writing it. A drain follows the previous one
without a bubble.

The root holds one credit counter per core and a 4-entry skid buffer. It issues
a packet with the set's 16-bit destination mask only when each core in the
mask has a credit. The registered tree then fans the packet out through one
root register, two level-1 registers (``g_level1[0..1].u_stage``), four
level-2 registers (``g_level2[0..3].u_stage``) and the input register of each
tile. Tile *k* serves cores 2\ *k* and 2\ *k*\ +1. The tree forwards
``pkt_valid`` to both halves, so a tile can see ``pkt_valid`` high with
``pkt_mask`` 0, and it then ignores the packet.

Each core port in a tile has a packet FIFO of ``FIFO_DEPTH`` (12) entries, a
byte aligner that packs packets back to back into 144-bit flits, and a link
sender that spends one link credit per flit. One ``link_ready`` timer drives
both ports of a tile.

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
register 2 (156 bits). A tile puts a packet into the FIFO of core *c* only when
``pkt_valid`` and ``pkt_mask[c]`` are both set.

The tile trusts the packet fields. ``pkt_count`` is not checked against the
bitmap, and a count above 16 gives undefined flits. The padding of a last flit
that is not a tail flit relies on ``pkt_values`` being zero beyond
``pkt_count``, which the reader guarantees.

The link carries each core's byte stream, which is its packets back to back.
A packet on the link is its bitmap (low byte first) followed by its nonzero
values in index order, with no count field, since the core recovers the count
from the bitmap. A packet may span two flits. A flit holds 18 bytes with the
first byte of the stream in bits 7:0. Each layer tile starts in a new flit.
Its last flit carries ``link_last``, is padded with zero bytes, and gives the
number of valid bytes (1 to 18) on ``link_bytes``. The other flits carry 18
bytes. A last flit that happens to be full carries 18 on ``link_bytes`` and
``link_last`` high. When the last packet does not fit in the flit it starts,
its remainder goes out as a tail flit.

``link_tag`` carries the tag of the packet that completes the flit, which for a
tail flit is the last packet's tag. ``link_data``, ``link_bytes``,
``link_last`` and ``link_tag`` are not reset. They are undefined until the
first ``link_valid`` and are qualified by ``link_valid`` alone.

The tag counts the layer tiles stored since reset, modulo 8. A set takes its
tag at the tile's first packer write and keeps it through BIST. The first
tile stored after reset has tag 0. A tile cut at 512 groups counts once, and
the dropped groups that follow it do not count.

Byte aligner
~~~~~~~~~~~~

Each core port's aligner takes at most one packet a cycle from the head of
its FIFO and sends at most one flit a cycle. Up to 17 bytes wait in its
residue for the next packet. A packet of length *L* taken at fill *f*
completes a flit when *f* + *L* ≥ 18 or when it is the last packet of its
tile, and the flit register is loaded at the edge that ends the cycle of the
take. When a last packet gives *f* + *L* > 18, a full flit goes out with it
and the remaining *f* + *L* − 18 bytes go out as the tail flit in a later
cycle, the flush. The flush is the next cycle when a link credit is held
then.

In the flush the aligner also takes the packet at the head of its FIFO when
that packet completes no flit by itself, which is when 2 + count < 18 (fewer
than 16 nonzero bytes) and it is not the last packet of its tile. The
packet's bytes go into the emptied residue as they stand, at fill 0, and the
fill becomes count + 2. The tail flit is not changed by the take. Its bytes,
``link_bytes``, ``link_last`` and ``link_tag`` are those of the tile's last
packet as before. The packet after a tile's last packet at a port is the
first packet of a later tile, which starts a new flit in any case, so the
byte stream on the link is the same as if the packet were taken in the next
cycle. The take adds no register.

A packet that would complete a flit still waits for the next cycle, because
the link carries one flit a cycle and the tail flit has this one. Such a
packet has 16 nonzero bytes or is the last of its tile (for example the only
packet of a one-group tile). The tail flit spends a link credit like any
flit. While it waits for one, the aligner takes nothing, the packet beside it
included, and the take happens in the cycle in which the credit lets the tail
flit go.

Pipeline and latency
--------------------

Latency is counted from the set's first SRAM read address. Cycle 0 is the
cycle at whose end the reader's value read address register is loaded with
the set's first read, and a stage listed against cycle *c* is loaded at the
clock edge that ends cycle *c*. The set's first packet always starts at byte 0
of value word 0, and its bitmap and count come from the word that the packer
handed over, so no bitmap read leads the first value read. For a tile of
three packets or more the bitmap read of word 1 goes out in the same cycle,
and shorter tiles read no bitmap word. Packet *j* of the set follows packet 0
by *j* cycles when nothing blocks it.

===== =====================================================================
Cycle Stage
===== =====================================================================
0     Value read address register (banks 0 and 1), bitmap read address of
      word 1 (three packets or more)
1     Value SRAM access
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
flit completed by packet *j* is at the port in cycle 8 + *j*.

* **First flit.** When the first packet fills a flit (16 nonzero bytes), the
  first flit is at the port in cycle 8. In general it arrives in cycle 8 + *k*,
  where *k* is the index of the packet that holds the tile's eighteenth byte,
  or of the last packet when the tile holds fewer than 18 bytes. The bound of
  10 cycles therefore holds for each tile whose first three packets hold at
  least 18 bytes. A sparser start cannot form a flit in 10 cycles with any
  pipeline, and its latency is the formula above.
* **Drain.** The last packet reaches the aligner in cycle *N* + 6. If the bytes
  still held by the aligner (at most 17) and the last packet fit in one flit,
  the last flit is at the port in cycle *N* + 7 and the drain takes *N* + 8
  cycles, counting cycle 0. If they do not fit, a full flit leaves in cycle
  *N* + 7 and the tail flit in cycle *N* + 8, for a drain of *N* + 9 cycles.
  A tile of full-density packets always takes *N* + 8. The take beside a
  tail flit changes neither figure. The packet that it takes belongs to the
  next tile, the flush is still cycle *N* + 7, and the tail flit is at the
  port in *N* + 8.
* **Back to back.** The next set's first value read follows the current set's
  last read in the next cycle, and the figures above hold for it unchanged.
  After a tile that ends in a tail flit this holds too when the next tile's
  first packet has fewer than 16 nonzero bytes and the next tile has two
  groups or more. That
  packet reaches the aligner in the flush, which is the next tile's cycle 7,
  and is taken beside the tail flit (see Byte aligner). Otherwise the reader
  issues nothing in the cycle after the last read, and the packet reaches the
  aligner in the cycle after the flush. In both cases the next tile's flits
  keep the formula, counted from its own first read (see Rate of back-to-back
  tiles for the cycles).
* **After a stall.** The figures hold when the core's FIFO is empty at the
  tile's first read. While a core returns no link credit, its FIFO fills up
  to ``FIFO_DEPTH``. When the core runs again, a stream at one packet a cycle
  would keep every packet beyond the six that the credit loop needs waiting
  in that FIFO for good, and each later tile would reach the port up to
  ``FIFO_DEPTH`` − 6 cycles late. At one packet a cycle with an empty FIFO,
  five of a core's credits are out at the start of each cycle (root register,
  level 1, level 2, tile input register and the ``pkt_free`` register), so its
  counter reads ``FIFO_DEPTH`` − 5, and each packet of backlog takes one more.
  The reader therefore issues nothing for one more cycle at a set switch when
  a core in the next set's mask holds fewer than ``FIFO_DEPTH`` − 5 root
  credits, which is the sign of such a backlog. The mask is the next set's
  ``MASKn`` register as it stands in the cycle of the previous set's last
  read. The drain samples its mask later, so an AXI write in between changes
  only whether the cycle is taken.
  Each of those cycles drains one packet of it, so the bounds hold again at
  most ``FIFO_DEPTH`` − 6 switches after the core runs again. The backlog
  flag of each core is registered from its credit counter.

The requirement allows 10 cycles to the first flit and *N* + 10 for the drain.
A dense start leaves 2 spare cycles and a drain that ends in a tail flit
leaves 1. Release 1.0 read the set's first bitmap word from the macro one
cycle ahead of the first value read, which cost that cycle on every set and
left a cold set with 1 and 0 spare cycles.

The reader issues a read in a cycle only when at most three reads issued in
earlier cycles have not yet been taken by the root at the start of that
cycle. A take therefore frees a read in the next cycle, not in its own. At
most four reads are then owed to the root, in the read stages or in the skid
buffer, so its four entries can take every one of them and the SRAM outputs
need not be held.

The bench takes the drain from the ports. It places cycle 0 at 8 + *k* cycles
before the tile's first flit, which is the first value read, and counts to the
last flit of the tile at the last addressed port, inclusive. The workload run
(``+test=workload``) prints ``FIGURE drain_overhead_cycles``, the worst drain
time less *N*, which must be 10 or less.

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

A FIFO therefore cannot overflow while the root keeps its credits, and an
assertion in the tile RTL catches a push into a full FIFO. A core with no
credit holds the root.

The credit loop is 6 cycles long. A packet on ``pkt_*`` at the tile pins in
cycle *t* (cycle 6 above) gives its ``pkt_free`` pulse in cycle
*t* + 2. The root counter rises at the end of that cycle, and the credit is
used again in the next. To issue one packet per cycle to one core, 6 credits must be out at
once, which needs a ``FIFO_DEPTH`` of at least 6. The sizing range is
therefore 6 to 12, inside the 4 to 12 that the requirements accept. A
simulation of the tile RTL at depth 6 streamed one packet per cycle with no
bubble, but it is not among the recorded runs. The depth is set to 12 (see
Sizes).

A reset drops the partial flit, the FIFO contents and the packet in the tile
input register, and returns no ``pkt_free`` for them. The root credits return
to ``FIFO_DEPTH`` by the same reset.

Link credits
~~~~~~~~~~~~

A flit goes out only when the link sender holds a link credit, and each flit
spends one, a tail flit included. A packet that completes no flit needs no
credit, and the aligner takes it into the residue (at most 17 bytes) whether
or not a credit is held. The first packet that would complete a flit (a last
packet always does) waits at the head of the FIFO for a credit. The aligner
also takes nothing from the FIFO while a tail flit waits for its credit. A
packet taken beside a tail flit (see Byte aligner) needs no credit of its
own. The sender's counter is 0 after reset. Each counted ``link_credit``
pulse adds one, up to 31. A pulse counts only in a cycle in which
``link_ready`` is high at the port. A pulse at the pin in cycle
*t* is registered on entry and reaches the counter in cycle *t* + 1. If the
counter is at 31 then, the pulse is lost unless a flit goes out on
``link_valid`` in cycle *t* + 2. A lost pulse gives a ``credit_err`` pulse in
cycle *t* + 2, which sets the core's bit in ``LINK_ERR``.

A ``link_credit`` pulse in cycle *t* lets a waiting flit onto ``link_data``
from cycle *t* + 3. A core that returns a credit one cycle after it takes a
flit therefore has a loop of 4 cycles, and needs a buffer of at least 4 flits
for one flit per cycle. The link's own stages add to this.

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

An aligner with no link credit stops taking packets at the first one that
would complete a flit (see Link credits). Its FIFO fills, the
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

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Entered
     - Left
   * - EMPTY
     - At reset, at the end of BIST, or at the edge that registers the set's
       last read address
     - At the edge at which the packer input passes the tile's first packet
       to the write registers
   * - FILLING
     - At that edge
     - At the edge that loads the last write registers of the tile, one cycle
       before the last macro write
   * - FULL
     - At that edge, with the final ``COUNTn``. A tile of one group goes from
       EMPTY to FULL at one edge.
     - When the reader issues the set's first value read
   * - DRAINING
     - When the reader issues the first value read and samples the set's mask
     - At the edge of the set's last read address (the drain pointer toggles)

A tile is closed by a group with ``act_last``, or by its 512th group. The fill
pointer toggles when the closing group is taken. The packer flushes the
staging register and a half-filled bitmap word before the set becomes FULL.
At the edge at which the set turns FULL, the packer hands the reader the
tile's first bitmap word and a tail mark, which is set when the tile ends in a
tail flit. The mark follows from the packet lengths alone. With *B* the bytes
of all packets but the last and *L* the last packet's length (2 plus its
count), the tile ends in a tail flit when (*B* mod 18) + *L* > 18.

A set's state, its tag and its packet count belong to the tile that the
packer writes. They change at the tile's first packer write, not when the port
takes its first group, so the last packets of a draining tile keep their own
tag. ``COUNTn`` counts the packets written while the set fills and holds that
number while it is FULL and DRAINING. It reads 0 when the set is EMPTY, which
includes the cycles in which the next tile's first groups wait in the ingress
pipeline. ``STATUS`` shows the same states.

A FULL set starts to drain when it is the next set to drain, ``CTRL.ENABLE``
is set, BIST is not active and the reader has issued the last read of the
previous set. It starts one cycle later when the previous tile's tail mark is
set and the aligner cannot take the set's first packet beside the tail flit,
which is when that packet has 16 nonzero bytes or the set's tile has one
group (see Byte aligner). It starts one cycle later again when a core in its
mask shows a backlog (see Pipeline and latency, After a stall).

The reader decides these idle cycles in the cycle of the previous set's last
read and registers them, so the issue sees one flag. At full rate the next
set turns FULL at the edge that ends that cycle (see Rate of back-to-back
tiles), and its first bitmap word and closing index are then still on the
packer's hand-off. The reader therefore takes the first packet's density and
the one-group test from the hand-off when it is for the other set in that
cycle (``fill_done`` with ``fill_done_set`` not the draining set). Otherwise
it takes them from the word and flags it holds for the other set, and only
while that set is FULL. A set that is not FULL and not handed over in that
cycle cannot start in the next one, so it asks for no idle cycle. Its first
read comes two or more cycles after the last read, and its first packet
reaches the aligner after the tail flit. A rule that read only the held
words, and so idled whenever the next set's word was not yet held, would
idle at every other switch of tail-ending tiles at full rate, and tiles of 4
and 16 groups would run at 88.9% and 97.0%. The backlog cycle is decided in
the same cycle as before.

The rule judges tiles, not cores. A core that the previous tile did not
address sends no tail flit and takes the next tile's first packet as usual,
and a core that the next tile does not address sends its tail flit alone. A
tile whose sampled mask is zero has its tail mark and first packet judged
like any other, so the reader can idle for a cycle that no core needs. The
aligner makes its own test in the flush, so a packet that reaches it there
in another way, for example from a FIFO backlog or as the first packet of a
tile after one that skipped this core, is taken only when it completes no
flit.

Ingress
~~~~~~~

The ingress claims a set when it takes the first group of a tile for it, and
the claim ends when that tile's first value read issues. Later groups of a
tile go to the set it claimed. A tile's first group may be taken only for an
unclaimed set, and ``act_ready``, which comes from a register, is high for it
in cycle *t* + 1 when the set that the fill pointer names after the edge that
ends cycle *t* meets one of these in cycle *t*:

* It is EMPTY, or issues its last read in cycle *t*.
* Its drain has started (it is DRAINING, or issues its first value read in
  cycle *t*), and at most four of its value reads had not issued at the start
  of cycle *t*.

The second rule lets a tile's first group be taken up to three cycles before
the set is released, so that its first write can follow the set's last read
at once. Such a group can reach the packer input before the set is EMPTY,
when the root stops the reader inside those cycles. A tile's first packet
therefore waits at the packer input while its set is not EMPTY, and the
ingress register and the compactor stage wait with it (the hold). The three
stages hold at most the three groups taken early, and ``act_ready`` is low in
every cycle of the hold, whatever set the port waits for. The hold ends in the
cycle of the set's last read, and the packet passes in the next cycle, in
which ``act_ready`` is high again unless the port then waits for a set, for
``CTRL.ENABLE`` or for BIST. The second rule needs a drain that has
started, because a drain under way always finishes, so clearing
``CTRL.ENABLE`` never leaves a taken group waiting for a set. While groups are
dropped after a 512-group cut, ``act_ready`` does not wait for a set.

``act_ready`` falls in the cycle after ``CTRL.ENABLE`` first reads 0, or after
``bist_active`` rises. A group taken in that cycle is stored as usual. BIST is
granted only while ``act_ready`` is low and both sets are EMPTY and
unclaimed, so no group is in the ingress pipeline or written while
``bist_active`` is high.

Inside a tile, ``act_ready`` therefore falls for two causes. The first is
``CTRL.ENABLE`` cleared. The second is the hold. For a tile whose first group
is taken in cycle *t* while its set still drains, and whose set's last read
issues in cycle *r*′ ≥ *t* + 3, ``act_ready`` is low from cycle *t* + 3 to
cycle *r*′, and high again in *r*′ + 1 under the same conditions. When the
reader runs freely, the last read issues by *t* + 2 and ``act_ready`` does not
fall.

A set's clock gate opens for every access on its macro pins (a write or a
read) and while BIST is active.

Ingress and the drain do not meet on one set. A set takes writes only while
it is FILLING (the closing write one edge after it turns FULL) and is read
only while it is DRAINING. A tile's first packet passes the packer input in
the cycle after the set's last read issues at the earliest, when that read's
address is in the register, so the first write reaches the macros one edge
after the last read. A set that turns FULL at edge *E* has its last macro
write at edge *E* + 1, and the reader's first read of it reaches the macros at
*E* + 2 at the earliest.

Rate of back-to-back tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back tiles of four groups or more run at one group a cycle, also
when they end in a tail flit, as long as the tile after a tail-ending tile
has a sparse first packet. Shorter tiles, and tail-ending tiles followed by a
dense first packet, run below it, at the rates derived below. The table
follows set A from the cycle *c* in which the port takes the closing group of
a tile of *N* groups for A, while the reader runs freely and the port waits
for A next (the other set, B, fills in between). A row gives what is held in
the cycle, and the last column the access of A's macros at the edge that ends
it. *d* = *c* + 4 is the cycle in which the reader issues A's first value
read and *r* = *d* + *N* − 1 the cycle of its last.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Cycle
     - Held in the cycle
     - A's macros at the edge
   * - *c*
     - ``act_ready`` high, closing group with ``act_last``. The fill pointer
       toggles to B at the edge.
     - Earlier groups' writes
   * - *c* + 1
     - Ingress register
     -
   * - *c* + 2
     - Compactor stage
     -
   * - *c* + 3
     - Packer input (``fill_done``), staging register and half-filled bitmap
       word merged into the write registers. First bitmap word and tail mark
       handed to the reader at the edge.
     -
   * - *d* = *c* + 4
     - Write registers, A FULL, first value read issued (``drain_start``),
       mask sampled
     - Last write, value and bitmap words together
   * - *c* + 5
     - First value read address (value words 0 and 1, bitmap word 1), A
       DRAINING
     - Value read of packet 0, bitmap word 1
   * - *r* − 3
     - Four of A's reads not yet issued, ``act_ready`` set for A's next tile
     - Value read of packet *N* − 5
   * - *r* − 2
     - ``act_ready`` high, first group of the next tile for A taken
     - Value read of packet *N* − 4
   * - *r*
     - Last value read issued (``drain_done``). B's first bitmap word and
       tail mark handed over at the edge (B FULL), and the idle flag after A
       loaded from A's tail mark and that hand-off
     - Value read of packet *N* − 2
   * - *r* + 1
     - Last value read address, A EMPTY, the next tile's first packet at the
       packer input passes. B's first value read issued, or in *r* + 2 when
       the idle flag is set
     - Value read of packet *N* − 1
   * - *r* + 2
     - Write registers, A FILLING, tag and count of the next tile
     - First write of the next tile

The rows from *r* − 3 on hold for *N* ≥ 4. For *N* < 4 the next tile's first
group waits for the drain to start and is taken in cycle *d* + 1. The next
tile's first group is therefore taken in cycle *c* + max(*N* + 1, 5), and a
set's round trip, from one tile's last write to the next tile's last write in
it, is max(2\ *N*, *N* + 4) cycles. With two sets a tile of *N* groups then
takes max(*N*, (*N* + 4) / 2) cycles at the port. B's tile closes *N* cycles
after A's, so B turns FULL at the edge that ends A's last read and the reader
does not wait. For that reason the idle rule after a tail-marked tile reads
B's first packet from the hand-off in cycle *r* (see Sets and the hand-off
between packer and reader).

Tiles of different lengths follow the same two rules. When A's tile of
*N*\ :sub:`A` groups is followed by B's tile of *N*\ :sub:`B` groups, the port
waits max(0, 4 − *N*\ :sub:`B`, *N*\ :sub:`A` − *N*\ :sub:`B`) cycles before
A's next tile. The port wants A again *N*\ :sub:`B` − 3 cycles after A's drain
starts, and A takes the next first group from the cycle after its drain
starts and once at most four of its reads are left. A tile shorter than the
one two before it therefore costs the difference. The backlog cycle
of Pipeline and latency comes on top, and only after a core has stalled.

A tile that ends in a tail flit costs the reader a cycle only when the next
tile's first packet has 16 nonzero bytes or the next tile has one group.
Otherwise the aligner takes that packet beside the tail flit and the switch
runs as for a tile without one. The next table follows the switch after A's
tail-ending tile at full rate, for a core in both masks, with *r* the cycle
of A's last read as above.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - B's first packet sparse, B of two groups or more
     - B's first packet dense, or B of one group
   * - *r*
     - A's last value read. Idle flag loaded clear
     - A's last value read. Idle flag loaded set
   * - *r* + 1
     - B's first value read (B's cycle 0), B's mask sampled
     - No read
   * - *r* + 2
     - B's second value read
     - B's first value read (B's cycle 0), B's mask sampled
   * - *r* + 7
     - A's last packet taken, its full flit loaded, tail flit pending
     - The same
   * - *r* + 8
     - Flush: tail flit loaded, one link credit spent. B's packet 0 taken
       into the residue at fill 0, fill count + 2. A's full flit at the port
     - Flush: tail flit loaded, one link credit spent. No packet at the
       aligner. A's full flit at the port
   * - *r* + 9
     - Tail flit at the port with ``link_last``. B's packet 1 taken
     - Tail flit at the port with ``link_last``. B's packet 0 taken, which
       completes a flit
   * - *r* + 10
     - B's first flit at the port at the earliest (B's cycle 9, *k* = 1)
     - B's first flit at the port (B's cycle 8)

In A's own count *r* is *N* − 1, so the flush is A's cycle *N* + 7, its tail
flit is at the port in *N* + 8, and A drains in *N* + 9 cycles in both
columns. B's flits keep the cycle 8 + *k* of Pipeline and latency, counted
from B's own first read. In the first column the take in the flush needs no
credit of its own, and B's first flit comes no earlier than *r* + 10, so the
link still carries one flit a cycle. In the second column B's packet would
complete a flit in the cycle that the tail flit holds, so the reader idles
in *r* + 1 to keep B's flits on time.

Tail-ending tiles followed by a tile whose first packet is sparse therefore
run at 2\ *N* / max(2\ *N*, *N* + 4), the rate of tiles without a tail
flit, which is one packet a cycle from four groups. After a dense first
packet or before a one-group tile the idle cycle stays, because the link
carries one flit a cycle. Tail-ending tiles that are each followed by a
dense first packet take max(*N* + 1, (*N* + 4) / 2) cycles each, at
2\ *N* / max(2\ *N* + 2, *N* + 4). When tail-ending tiles alternate with
tiles whose first packet is dense, the reader idles at most once a pair, at
the switch into the dense tile. Per pair of tiles it then needs
2\ *N* + 1 cycles, and each set's round trip is still at least *N* + 4, so
a pair takes max(2\ *N* + 1, *N* + 4) cycles, at
2\ *N* / max(2\ *N* + 1, *N* + 4). This holds whether or not the dense
tiles end in a tail flit themselves.

A tile of one group never ends in a tail flit. A tile of two groups whose
first packet is dense never does either, because its last packet starts a
new flit, so at two groups the middle column is reached only in the
alternating stream. The back-to-back run prints its rates rounded down to a
whole percent, which the table gives in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Groups
     - No tail flit, or followed by a sparse first packet,
       2\ *N* / max(2\ *N*, *N* + 4)
     - Tail flit, followed by a dense first packet,
       2\ *N* / max(2\ *N* + 2, *N* + 4)
     - Tail flit, alternating with dense first packets,
       2\ *N* / max(2\ *N* + 1, *N* + 4)
   * - 1
     - 40.0% (40)
     - (none)
     - (none)
   * - 2
     - 66.7% (66)
     - 66.7% (66)
     - 66.7% (66)
   * - 3
     - 85.7% (85)
     - 75.0% (75)
     - 85.7% (85)
   * - 4
     - 100% (100)
     - 80.0% (80)
     - 88.9% (88)
   * - 16
     - 100% (100)
     - 94.1% (94)
     - 97.0% (96)
   * - 64
     - 100% (100)
     - 98.5% (98)
     - 99.2% (99)

The tail-ending parts of the back-to-back run (see Verification) have sparse
first packets, so on release 1.2 ``back_to_back_tail_rate_N_pct`` must read
66, 100, 100 and 100 for *N* = 2, 4, 16 and 64.

Release 1.1, which the committed RTL builds, takes no packet in the flush and
idles the reader for a cycle after every tail-marked tile, so its tail-ending
tiles always run at 2\ *N* / max(2\ *N* + 2, *N* + 4), the middle column
(66, 80, 94 and 98 in run v1.1). Release 1.2 is release 1.1's layout with
the take beside a tail flit and the reader's idle rule above as a functional
ECO. Its RTL change is a patch that the build applies to a copy of the RTL,
and the committed RTL still builds release 1.1. The other rules of this note
are the same in both releases, and its figures from runs were measured on
release 1.1.

Release 1.0 took *N* + 2 cycles a tile (33.3% at 1 group, 97.0% at 64). It read
each set's first bitmap word from the macro one cycle ahead of the first value
read, and took a tile's first group only once the set's last read had issued,
which left three idle edges before the first write.

The root can stop the reader at any read (root credits, skid buffer room). The
next table follows the same switch for *N* ≥ 4 when the root stops the reader
for *s* cycles inside the last three reads, so that the last read issues in
cycle *r*′ = *r* + *s*.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Held in the cycle
   * - *r* − 2 to *r*
     - ``act_ready`` high, the next tile's first three groups taken (the
       first in *r* − 2)
   * - *r* + 1
     - First packet at the packer input with A still DRAINING: the hold
       starts, ``act_ready`` low
   * - *r* + 1 to *r*′
     - Packer input, compactor stage and ingress register hold their groups,
       ``act_ready`` low
   * - *r*′
     - Last value read issued (``drain_done``)
   * - *r*′ + 1
     - A EMPTY, the first packet passes, ``act_ready`` high
   * - *r*′ + 2
     - First write of the next tile

The port then loses exactly the *s* cycles by which the last read is late, and
no group is lost or written early, however long the stop. A stop while more
than four reads remain only moves the cycle in which ``act_ready`` rises for
the next tile.

Control
-------

AXI4-Lite (32-bit data, 12-bit address) runs on ``axi_clk``. The registers are
listed in the Interface note. With ``CTRL.ENABLE`` clear, ingress is refused
(``act_ready`` low) and no set starts to drain, but a drain already under way
finishes. A set samples its mask from ``MASKn`` in the cycle of its first value
read, and an AXI write that lands at that edge applies to the set's next drain.
A set whose sampled mask is zero is read and dropped at the root at one packet
per cycle. Its packets are not issued, take no credit, send no flit and are not
counted in ``ISSUED``.

``ISSUED`` and ``STALL[n]`` are 32-bit counters in the ``clk`` domain that
wrap. They are cleared only by reset. The root registers each event, and the
counter registers it again and counts it one cycle later. A packet that the
root issues in cycle *t* (the cycle at whose end the root register is loaded,
cycle 3 of the pipeline table) is counted in ``ISSUED`` at the edge that ends
cycle *t* + 2. A cycle *t* in which the root holds a packet for core *n*
without its credit is counted in ``STALL[n]`` at that same edge. Either is
seen by a read whose handshake is at the edge that ends cycle *t* + 3 or
later. A sticky error bit is set at the edge that ends its pulse's cycle.

A write takes effect at the ``axi_clk`` edge of its handshake. After a reset
with the request valid throughout, the ready outputs rise at the first
``axi_clk`` edge after the synchronized reset is released, and the transfer
completes at the next one, 9 or 10 ``clk`` edges after ``rst_n`` rises.

Errors and limits
-----------------

* **Long tile.** A tile with no ``act_last`` by its 512th group is closed at
  that group, which is marked last as if it carried ``act_last``. The overflow
  pulse is high in the cycle after the edge that takes the 512th group, so
  ``ERROR.OVERFLOW`` is set at the edge that ends that cycle. Later groups up
  to and including the next ``act_last`` are taken and dropped. The drop
  state survives the end of a BIST run.
* **Link credit overflow.** A credit beyond 31 is lost and sets the core's
  ``LINK_ERR`` bit, which also shows as ``ERROR.LINK``.
* **BIST refused.** A BIST start request at the wrong time is refused and sets
  ``ERROR.BIST_REFUSED`` (see Memory BIST).
* **Contents lost.** The end of each granted BIST run empties both sets and
  sets ``ERROR.CONTENTS_LOST``.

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
``FIFO_DEPTH``                     12 (range 6 to 12)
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
rises with the fabric clock and stays high for half a ``clk`` period. It is
defined as a clock generated from ``clk`` on the gate output with source edges
1, 2 and 5 (a divide by 2 with 25% duty). ``axi_clk`` and ``clk`` are timed
together, and each path between them has one ``clk`` period. The ``axi_clk``
gate has no reset term. Its enable is ``axi_phase`` and its test enable
``scan_en``, because the AXI domain must not see an edge that the fabric does
not make.

The other functional clock gates are held open while the synchronized reset is
asserted, to give each flop with a synchronous reset its edges. At the top
this term is masked while test mode is set, and it cannot change what capture
does. The tile has no test mode input. Its gates keep the reset term, which is
harmless in capture because the tile's ``rst_n`` comes from the non-scan reset
synchronizer and is held high during a test.

==================================== ======= =======================================
Gate                                 Level   Enable besides reset
==================================== ======= =======================================
``u_axi_clock_gate``                 Top     ``axi_phase`` (and no reset term)
``u_set0_clock_gate``,               Top     Any access on the set's macro pins, or
``u_set1_clock_gate``                        BIST active
BIST read data register              Top     A BIST read returning
Tile input data register             Tile    ``pkt_valid`` and a ``pkt_mask`` bit
FIFO entry                           Tile    A push into that entry (one gate per
                                             entry)
Aligner residue                      Tile    An entry taken from the FIFO
Flit register                        Tile    A flit sent
==================================== ======= =======================================

The gates hold datapath registers. Valid bits, pointers, counters and the link
senders run on the ungated clock. The tile's input gate takes its enable
straight from ``pkt_valid`` and ``pkt_mask``, which sets their port budget
(see Port budgets of the tile).

The test enable of each gate is ``scan_en``. Shift therefore clocks all flops
from ``clk`` (the AXI domain included), and capture runs the functional
enables, with ``axi_clk`` at 550 MHz from ``axi_phase``.

Crossings
~~~~~~~~~

==================================== ======================== ==========================================
Signal                               Into                     Crossing
==================================== ======================== ==========================================
``trst_n``                           ``clk``                  Two-stage synchronizer that ``rst_n`` does
                                                              not clear, which feeds ``tap_valid``
``bist_select``                      ``clk``                  Two-stage synchronizer cleared by ``rst_n``
Scan mode bit                        ``clk``                  Static, into one flop (``test_mode``) with
                                                              no synchronizer
BIST done, refused status            ``tck``                  Two-stage synchronizers
Six pass flags                       ``tck``                  Held data, qualified by the synchronized
                                                              done
==================================== ======================== ==========================================

The pass flags change once per run and settle before done rises. Test mode is
static during a test and takes case analysis in the test modes.

Resets
------

``rst_n`` is asserted asynchronously and released through ``u_reset_sync``
(``mcast_reset_sync``), which has two synchronizing stages and four more that
stretch the reset. The synchronized reset is released at the sixth rising edge
of ``clk`` after ``rst_n`` rises. The core domain, the AXI domain and the tiles
all take it, and their control flops reset synchronously. Because the stretch
holds the reset for six ``clk`` cycles, each AXI flop receives at least two
``axi_clk`` edges in reset while ``axi_phase`` toggles. Datapath flops and the
SRAMs are not reset. ``trst_n`` resets the TAP asynchronously, as IEEE 1149.1
requires.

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
Tag counter, drop state          0, not dropping                  Kept
BIST flags, ``bist_active``      Cleared, a run is cut short      Kept. An active run ends
                                 with no ``bist_end``             (``bist_end``)
Test control register            Cleared (``tap_valid``, test     Test mode and BIST selection
                                 mode, BIST selection)            fall, ``tap_valid`` is set
TAP (IR and data registers)      Kept                             Test-Logic-Reset, IDCODE,
                                                                  ``bist_select`` and the scan
                                                                  mode bit cleared
SRAMs and datapath flops         Kept but unreachable (counts 0)  Kept
================================ ================================ ================================

The registers are ``CTRL``, ``MASKn``, ``ERROR``, ``LINK_ERR``, ``ISSUED`` and
``STALL[n]``. The packets in flight are those in the reader, the skid buffer,
the tree, the tile input registers, the FIFOs and the aligners, partial flits
included. The BIST flags are done, the six pass flags and the refused status.
A reset during a BIST run leaves ``ERROR.CONTENTS_LOST`` at its reset value 0.

Ports in reset
~~~~~~~~~~~~~~

While the core domain is in reset, no port accepts a transfer. Each ready
output (``act_ready``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
and every ``link_ready``) is its register ANDed with the synchronized reset
``rst_sync_n``, which ``mcast_reset_sync`` asserts asynchronously with
``rst_n``. A tile takes that reset on its own ``rst_n`` input. The ready
outputs therefore fall with ``rst_n``, between clock edges, and stay low
while the reset lasts, so no transfer is taken at an edge after they have
fallen. ``link_credit`` pulses are ignored in reset. The other outputs keep
the synchronous reset of their registers, so ``link_valid``,
``s_axi_bvalid`` and ``s_axi_rvalid`` fall at a clock edge of their domain.
How soon each output falls is given in the Interface note, section Timing
relations. A data output that has its own valid (``link_data``,
``link_bytes``, ``link_last``, ``link_tag``, ``s_axi_rdata``) may hold any
value, unknown included, while that valid is low. ``trst_n`` alone quiets only
``tdo_en``. ``tdo`` and ``tdo_en`` are unknown until the TAP has been reset.

A reset of the block alone in mid-traffic loses what it held. Groups taken at
the ingress, stored tiles and flits not yet sent are gone, and a core
discards a flit that ``link_valid`` still carries after ``link_ready`` has
fallen. An AXI request is not taken once its ready output has fallen, and
one held valid through the release is taken after it (rule R16). A response
that the fabric has not taken when ``s_axi_bvalid`` or ``s_axi_rvalid``
falls is lost. The fabric must therefore not reset the block with a transfer
outstanding unless it also resets its own side. A group offered to the
ingress when the reset came is not part of any stored tile, and the rest of
that input tile must not be offered as a new tile.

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
   2 ``clk`` cycles. At power-on, hold ``trst_n`` low as well, and keep it low
   until at least 10 ``clk`` cycles after ``rst_n`` rises.
2. Release ``rst_n``. The block leaves reset 6 ``clk`` cycles later, and each
   ``link_ready`` rises 16 cycles after that.
3. Read ``ID`` and ``CAPS``. Check that ``STATUS`` shows both sets EMPTY and
   BIST not active, and that ``COUNT0``, ``COUNT1`` and ``ERROR`` read 0.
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
is set. Software clears the bit, restarts the activation buffer at the first
group of a layer tile, and sets ``CTRL.ENABLE`` if it had cleared it.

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

The design is full scan with ASAP7 scan flops (``SDFH``), swapped in after the
floorplan and stitched in placement order after the first global placement.
The flops left out are those that hold or feed the test mode:

* the TAP flops
* the test control register (``tap_valid``, test mode and BIST selection)
* the reset synchronizer
* the synchronizers that feed the test control register

If the reset synchronizer were scanned, a zero shifted into it would reset the
test control register and end test mode in mid-shift. Note that the
synchronous reset terms of the scanned flops are then constant in capture.

Each tile has 6 chains (``TILE_CHAINS``) and the top 48, so ``scan_in`` and
``scan_out`` are 6 bits wide at the tile and 48 at the top. Top chain *i* is a
segment of top flops, a lockup latch at the tile boundary, and then chain
*i* mod 6 of tile *i*/6. Inside a tile the flops are grouped by the clock
branch that clocks them, and a lockup latch (``DLLx1``) is placed wherever a
chain changes branch. At the top the branches are the ungated ``clk`` tree,
``axi_clk``, the two set gates and the BIST data gate.

Chain lengths must stay at or below 1,000 flops and within 5% of the longest.
Each FIFO entry adds 310 flops to the tile, and the tile has 4,500 flops at
depth 12 (tile synthesis sweep on the RTL of 5ee60f5). The chain count follows
from that figure and from the top's estimate of 3,600 scan flops:

============= ============= ============== ================== ==============
Tile chains   Top chains    Tile chain     Room for a top     Top flops a
                                           segment            chain (est.)
============= ============= ============== ================== ==============
5             40            900            100                90
6             48            750            250                75
============= ============= ============== ================== ==============

Five chains would leave a top segment only 10 flops of margin on an estimate,
so we take six. All tiles are the same, and the top segments differ by one
flop at most, so the chains stay within 5% of each other.

The final netlists of run release-2 have the chains below, and every one
shifted its pattern through in ``make checks-sim`` (run record *Second full
rebuild from a clean checkout*).

=========== ======= ======================= ===========================================
Level       Chains  Length                  Lockup latches
=========== ======= ======================= ===========================================
Tile        6       750 flops               29, at changes of clock branch
Top         48      854 to 855 flops        48 at the tile boundaries, 2 inside the top
                                            segments, plus each tile's own
=========== ======= ======================= ===========================================

In the chain definitions of run release-3, which repeated release-2, the top
chains hold 41,011 flops. The top segments hold 5,011 of them, 104 or 105 a
chain, against the estimate of 75 and the room of 250.

The TAP and the core
~~~~~~~~~~~~~~~~~~~~

The TAP sits on the west edge (``tck``, ``tms``, ``tdi``, ``tdo``,
``tdo_en``, ``trst_n``). It follows IEEE 1149.1 in its controller,
instruction register, BYPASS and IDCODE. It has no boundary-scan register and
no SAMPLE, PRELOAD or EXTEST. Its update stages load at the rising ``tck``
edge that leaves Update-IR or Update-DR, half a ``tck`` period after the
standard's falling edge, which is not seen at ``tdi`` or ``tdo``. Its
instruction register is 4 bits long, captures 0001 and is shifted LSB first.
``trst_n`` or Test-Logic-Reset selects IDCODE and clears the scan mode bit and
``bist_select``. ``tdo`` and ``tdo_en`` change on the falling edge. The
instructions are listed in the Interface note.

The TAP reaches the core only through the test control register in the
``clk`` domain, which holds these three selections.

* ``tap_valid`` is cleared by the synchronized ``rst_n`` and set when the core
  is out of reset and the synchronized ``trst_n`` is low.
* Test mode is the scan mode bit of the TAP, registered once in ``test_mode``
  (it is static), and reads 0 while ``tap_valid`` is clear.
* The BIST selection is the synchronized ``bist_select`` bit of the TAP, and
  reads 0 while ``tap_valid`` is clear.

An unreset TAP (unknown in four-state simulation) therefore cannot reach the
core. For ``tap_valid`` to be set, ``trst_n`` must be low at the first ``clk``
edge after the synchronized reset is released (about 7 ``clk`` cycles after
``rst_n`` rises), or be pulsed low for at least 3 ``clk`` cycles afterwards.
After any ``rst_n`` the TAP must be reset again in this way before it can
select scan mode or BIST. A BIST request made before that is ignored, not
refused. IDCODE, BYPASS and BIST_STATUS work whether or not ``tap_valid`` is
set.

A scan test runs as follows. Reset the block and pulse ``trst_n`` as above,
load SCAN_MODE with 1 and wait 3 ``clk`` cycles, then stop ``tck`` and run the
shift and capture cycles with ``rst_n`` and ``trst_n`` high.

Production test
~~~~~~~~~~~~~~~

Production patterns test stuck-at faults with one capture pulse and
transition faults with two, launch-off-capture. Memory patterns add four
pulses that write the six macros, read them back and capture the read data,
so that the logic around the macros is tested as well. Every kind runs after
one test setup, loads and unloads the chains the same way at 100 MHz, and
differs only in the capture cycles. The tester overlaps each unload with the
next load.

The test setup (procedure ``test_setup``) is run once, before the first load.
Its cycles are 10 ns with one ``clk`` pulse each, and ``tck`` runs at 20 ns
while the TAP is used:

1. ``rst_n`` and ``trst_n`` low for 10 cycles.
2. ``rst_n`` high and ``trst_n`` still low for 20 cycles, so that the
   synchronized reset is released while ``trst_n`` is low and ``tap_valid``
   is set (The TAP and the core).
3. ``trst_n`` high, the TAP from Test-Logic-Reset to Run-Test-Idle, SCAN_MODE
   loaded into the instruction register and 1 into its data register.
4. Three cycles with ``tck`` stopped low, so that test mode is registered in
   the core.

Afterwards the tester holds ``rst_n`` and ``trst_n`` high, ``tck`` at 0 and
``tms`` and ``tdi`` at fixed values to the end of the test, so test mode stays
set and the TAP does not move.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Step
     - Stuck-at (``capture_stuck``)
     - Transition (``capture_transition``)
     - Memory (``capture_memory``)
     - Memory transition (``capture_memory_transition``)
   * - Load
     - ``scan_en`` high, 858 shifts at 10 ns
     - the same
     - the same
     - the same
   * - Set-up
     - ``scan_en`` low, primary inputs at the pattern's values
     - ``scan_en`` low for at least one 10 ns cycle, primary inputs at the
       pattern's values
     - as for transition
     - as for transition
   * - Strobe
     - primary outputs, before the pulse
     - none
     - primary outputs, before pulse 4
     - none
   * - Pulses
     - one ``clk`` pulse
     - launch and capture pulses 909 ps apart
     - four pulses 10 ns apart
     - pulses 1 to 3 10 ns apart, pulse 4 909 ps after pulse 3
   * - ``axi_phase``
     - one value, set before the pulse
     - one value for each pulse, never 1 for both
     - one value for each pulse
     - one value for each pulse, never 1 at both pulses 3 and 4
   * - Unload
     - ``scan_en`` high, ``scan_out`` strobed before each of 858 shifts
     - the same
     - the same
     - the same

The primary inputs keep their values from the end of the load to the start of
the unload. The ``scan_en`` change from shift to capture and back is timed in
the top's ``shift`` mode, where ``scan_en`` is free and reaches every scan
enable and every clock gate's test enable within the 10 ns cycle.

``axi_phase``
  The AXI gate latches ``axi_phase`` while ``clk`` is low, so the value at a
  pulse decides whether the ``axi_clk`` flops see it. A stuck-at pattern sets
  it to 1 or 0, which captures or holds the AXI registers. A transition
  pattern uses 1 then 0, or 0 then 1. With 1 then 0 the ``axi_clk`` flops
  launch and the ``clk`` flops capture, so paths from ``axi_clk`` to ``clk``
  are tested at 909 ps, the interval that the capture constraints give them.
  With 0 then 1 paths from ``clk`` to ``axi_clk`` are tested the same way. An
  ``axi_clk`` flop sees only one of the two pulses, so paths from ``axi_clk``
  to ``axi_clk``, which are timed at 1.818 ns, are not tested at speed and form
  a class of their own. Held at 1 for both pulses the gate would clock them at
  909 ps, half their timed period, and a good part could fail.

Clock gates
  With ``scan_en`` low every gate passes a pulse only when its enable, which
  comes from the loaded state and the inputs, is high at that pulse. A flop
  behind a closed gate keeps its loaded value. In a transition pattern the
  capture pulse sees the enables computed from the state after the launch. The
  reset terms of the gates are constant in capture, because the synchronized
  reset and test mode are constants of the setup.

Flops left out of the chains
  The setup leaves the flops below at constant values, which the
  pattern generator holds and the pattern simulation checks after every
  capture. They are constants, not X sources: the tile gate enables of the form
  ``functional | !rst_n``, every synchronous reset term, the ingress ready and
  the reader's issue depend on them. The values were read from a simulation
  of ``test_setup`` on the final top netlist (run record *Pattern
  simulation, test setup and injected faults*).

  .. list-table::
     :header-rows: 1
     :widths: 80 20

     * - Flops
       - Value
     * - ``u_reset_sync.stages`` (synchronized ``rst_n``)
       - 1
     * - ``u_test.u_test_ctrl.tap_valid`` and ``test_mode``
       - 1
     * - ``u_test.u_test_ctrl.bist_active``, ``bist_end``, ``bist_refused``,
         ``refused_status`` and ``select_last``
       - 0
     * - ``u_test.u_sync_trst``, both stages
       - 1
     * - ``u_test.u_sync_bist_select``, both stages
       - 0
     * - ``u_test.u_sync_done``, ``u_sync_refused`` and the six
         ``u_sync_pass`` (BIST status into the TAP)
       - 0
     * - ``u_test.u_tap.scan_mode``
       - 1
     * - ``u_test.u_tap.bist_select`` and ``status_done_late``
       - 0
     * - The TAP's state, instruction and shift registers and ``tdo``
       - as the setup leaves them

X sources
  The macros' enables are not gated by ``scan_en``, so every shift writes
  them at random. At the start of every capture each word and each read
  register is unknown, and a word is known only after a pulse of the same
  capture has written it. The pattern generator takes the read data as X
  unless the model below makes it known, and a scan cell or output whose
  expected value depends on an X is masked. The TAP and the ``tck``-domain
  synchronizers are held by the stopped ``tck``. They are constants of the
  setup, and faults that only they can observe are untestable for that
  cause.

Memory patterns
  A memory pattern is a short functional sequence run from the loaded state.
  The writer's registers drive the macros through ``mcast_sram_mux`` in the
  first pulses, and the reader's registers capture what the macros return in
  the later ones, so the write data, address and enable logic and the
  reader's datapath are both observed at scan cells. Four pulses allow two
  writes of different data before a read (for example complementary data to
  two addresses one bit apart), which is needed to see a fault on an
  address, enable or set-select path at all, since with one write and one
  read the faulty address is used for both. The set clock gates and
  ``mcast_sram_mux`` follow the loaded state in every pulse, as in the other
  kinds.

  Stuck-at memory patterns pulse at 10 ns, where every path is slow. A
  memory transition pattern launches at pulse 3 and captures at pulse 4,
  909 ps later, the interval that the capture mode times. Before the launch
  the read register must hold a known value that differs from the one the
  launch reads. Since each word is unknown after the load and a write returns
  the old word, the pattern writes a value and then its complement to one
  word (pulses 1 and 2, the second returning the first value), reads the word
  at pulse 3 and captures at pulse 4. Pulses 1 to 3 are 10 ns apart, so
  ``axi_phase`` may be 1 at any of them, but never at both pulses 3 and 4,
  which would clock the ``axi_clk`` paths at half their 1.818 ns.

Macro behaviour assumed by the patterns
  The pattern generator and the pattern simulation use one model of the
  macros, that of the testbench. At a ``clk`` edge that reaches the macro
  with ``ce_in`` high, ``rd_out`` takes the word at ``addr_in`` as it was
  before the edge, also in a write, and a write replaces the word with
  ``wd_in``. With ``ce_in`` low ``rd_out`` becomes unknown. Without an edge,
  because the set clock gate is closed, the read register and the words
  hold. An unknown ``ce_in``, ``we_in`` or address bit makes the generator
  take the affected words and read data as unknown. The kit's behavioural
  model of the macros differs: it ORs the written data into the old word and
  clears the whole array to X on an unknown address or write enable. The OR
  is a property of that simulation model, not of a memory, so it is not
  used. Under it no bit could ever be read as a known 0, and no stuck-at
  fault of the read data would be testable. A tester result that
  disagrees with the patterns on a bit that a memory pattern reads is first
  checked against this assumption.

Coverage is counted on the flat top, with the eight tiles read in, and given
for the tile alone for reference. Test coverage is detected faults over all
faults less those proven undetectable. Fault coverage is detected faults over
all faults. The floors are 98.0% stuck-at test coverage (95% in
``u_reader``) and 85% transition test coverage. The transition coverage of
the paths from the macros' read data to the first storage, tested only by
memory transition patterns, is reported without a floor.

A fault is proven undetectable only by a constraint that holds for the whole
test: the setup constants, the held ``rst_n``, ``trst_n``, ``tck``, ``tms``
and ``tdi``, the netlist's tie cells, and ``scan_en`` at 0 in every capture
pulse for the scan-only pins. Such a fault is tied, blocked or redundant
under that constraint, and it leaves the denominator. A restriction that the
protocol places on each pattern ties nothing. The transition patterns strobe
no output, the primary inputs are held from the load to the unload, and
``clk`` is low whenever data is sampled. A fault seen only at an output in a
transition pattern, needing an input to change between launch and capture,
or needing ``clk`` high at a sampling edge is therefore untestable under the
protocol (class AP) and stays in the denominator.
Stuck-at faults on the scan path count as detected by the chain test. The
transition faults on scan-only pins (SE and SI of every scan flop, the
``scan_en`` tree, the lockup latches and the ``scan_out`` gates) cannot be
launched with ``scan_en`` low in both pulses. They are reported on their own
line, left out of transition test coverage and kept in fault coverage.

============ ==============================================================
Class        Meaning
============ ==============================================================
DT           detected by a pattern
DC           detected by the chain test (stuck-at on the scan path)
UT, UB, UR   proven undetectable under the constants of the whole test
             (setup constants, held ports, tie cells): tied, blocked,
             redundant, left out of the denominator
AP           untestable under a restriction of each pattern: seen only at
             outputs in a transition pattern, launched only by a held
             input, or needing ``clk`` high while data is sampled, counted
             against test coverage
AX, AT, AA   untestable: behind an X source, in the TAP domain, an
             ``axi_clk`` to ``axi_clk`` path in a two-pulse sequence
SO           transition fault on a scan-only pin (left out of transition
             test coverage)
AB, ND       aborted, not detected
============ ==============================================================

A transition fault on the clock network is modelled as a missed capture
pulse at the storage behind it, both when patterns are generated and when a
claim of undetectability is proved.

Memory BIST
~~~~~~~~~~~

The TAP holds a ``bist_select`` bit. Update-DR of BIST_START loads it with the
bit shifted in, and ``trst_n`` or Test-Logic-Reset clears it. A rise of its
synchronized copy (qualified by ``tap_valid``) is a start request.

* A request is granted when ``bist_allowed`` holds (``CTRL.ENABLE`` clear,
  ``act_ready`` low and both sets EMPTY) and test mode is clear.
  ``bist_active`` is set at the third ``clk`` edge after the Update-DR edge,
  2 to 3 ``clk`` cycles after it, or one edge later when the update meets the
  synchronizer's setup window. Done and the six pass flags clear, and the
  march runs over all six macros in parallel at the core clock.
* Otherwise ``bist_refused`` pulses for one cycle. It sets
  ``ERROR.BIST_REFUSED`` and the refused bit of BIST_STATUS, which holds until
  the next request or ``rst_n``. Nothing else changes. The selection stays high
  in the TAP, and a later request needs BIST_START with 0 and then with 1.
* ``bist_active`` stays high until the synchronized selection falls
  (BIST_START with 0, Test-Logic-Reset or ``trst_n``). After BIST_START is
  loaded with 0 it is cleared at the third ``clk`` edge after the Update-DR
  edge, as for the rise.
* The march ends with done and the six pass flags set at the same edge,
  exactly 2,564 ``clk`` cycles after ``bist_active`` rises. They hold until the
  next granted start or ``rst_n``. Done is seen by a BIST_STATUS capture at
  the fourth rising ``tck`` edge after it rises, not at the third, since it
  passes one flop more than the pass flags. The flags cross as held data
  qualified by done, so a capture that sees done also sees the flags that
  were set with it.
* When ``bist_active`` falls, finished or not, ``bist_end`` pulses in the
  first cycle in which ``bist_active`` reads 0. At the edge that ends that
  cycle both sets become EMPTY with counts 0, both pointers return to set 0
  and ``ERROR.CONTENTS_LOST`` is set. ``act_ready`` can be high again from
  the second cycle after the ``bist_end`` pulse. The tags and the drop state
  are kept. A march cut short leaves done at 0.
* While ``bist_active`` is high, ``act_ready`` is low, no set starts to drain
  and the set clock gates are open. Packets already issued before the start
  continue to the cores, since they no longer need the SRAMs.

The march is March C- with solid backgrounds (all zeros and all ones) over the
full width of each macro, 10 operations on each of the 256 words. A pass flag
is 1 when no read of its macro mismatched. Solid backgrounds find no coupling
fault between bits of one word. The flags are in the macro order below, in
``STATUS[13:8]`` and in bits 5:0 of BIST_STATUS, where they read 0 until done
is set.

===== ========================== ===================
Flag  Macro                      Instance
===== ========================== ===================
0     Set 0, value bank 0        ``u_set0_value0``
1     Set 0, value bank 1        ``u_set0_value1``
2     Set 0, bitmap              ``u_set0_bitmap``
3     Set 1, value bank 0        ``u_set1_value0``
4     Set 1, value bank 1        ``u_set1_value1``
5     Set 1, bitmap              ``u_set1_bitmap``
===== ========================== ===================

Outcomes where requests meet
----------------------------

The plan left open what happens where two requests meet on one register, set
or SRAM, and what an access does in the first cycle after each reset. We fixed
each outcome as a numbered rule (R1 to R21) in the Interface note, section
Requests that meet, because each is seen at the ports or registers. In short:

* a register read or a mask sample at the edge of a write sees the old value
* a sticky event in the cycle of its W1C clear wins
* fill and drain do not meet on one set, and no SRAM is read and written in
  one cycle, in function or in BIST
* a BIST request is judged on the values held before its edge, and is granted
  only while ``act_ready`` is low
* a group taken in the first cycle in which ENABLE reads 0 is stored
* a link credit in the cycle in which ``link_ready`` rises counts, and one that
  reaches the counter at 31 counts only when a flit is sent at the same edge
* an AXI request at the first ``axi_clk`` edge after reset is served, while
  ingress waits for ``CTRL.ENABLE`` and credits wait for ``link_ready``

Floorplan and clocking
----------------------

Tile
~~~~

The tile is square. Its core is sized so that the routed cells fill 58% of
it. The scan netlist of the tile-2 placement covered 2,375 um² with the scan
flops, taps, port buffers, scan enable tree and lockup latches in, and the
clock tree and hold buffers then added 4.8% (2,489 um² routed, run release-3).
Hence:

    2,375 um² × 1.048 / 0.58 = 4,292 um², a side of 65.51 um

Rounded up to 243 rows of 0.27 um, the core is 65.61 um square. A margin of
0.81 um on every side holds the pins, and the die is 67.23 um square
(4,520 um²). The tile routes to M6.

The packet bus, ``pkt_free``, ``credit_err``, clock, reset and scan pins are
on the south edge on M5. Both core links, ``link_ready`` and ``link_credit``
are on the north edge, core 2\ *k* over the west half and 2\ *k*\ +1 over
the east half. The north edge carries 312 pins, which alternate between M3
and M5, so that each layer has a pin about every 0.42 um. That pitch comes
from the top, where every pin is reached by a wire on its own layer from a
port buffer straight above it, and leaves at least seven free tracks between two pins
of one layer. On one layer the same pins would stand 0.21 um apart. Both
layers are on the top's tracks only if the tile is placed upright at a
multiple of 0.144 um, so no tile is mirrored.

Top
~~~

The eight tiles stand upright in one row under the north edge with channels
of about 6.48 um. The six SRAMs stand upright (R0 and MY) under the centre of
the tile row. Each value pair faces its own logic channel of 32.4 um, and the
two bitmap macros stand stacked, 2.16 um apart, with their pins towards a
43.2 um centre channel that holds the reader under the root. A 10.8 um band
between the tiles and the SRAMs holds the tree, and a 6.48 um band below them
the writer. A 2.43 um band between the tiles and the north edge holds a
buffer for every link port, straight under its pin. It has five rows that the
row halo clears over the tiles and four rows of buffers, because a tile's 312
buffers of 0.27 um need 84 um of row under its 67.23 um edge and the tap step
drops an area of fewer than four rows. With the tile of 67.23 um, the value
macro of 84 um and a core margin of 1.08 um:

    width  = 8 × 67.23 + 7 × 6.48 + 2 × 1.08 = 585.36 um
    height = 2 × 1.08 + 2.43 + 67.23 + 10.8 + 84 + 6.48 = 173.10 um, 173.34 um in whole rows

The outline is 585.36 by 173.34 um (101,466 um², 3.38:1). Each tile is
placed at a multiple of 0.144 um, so the channels lie between 6.34 and
6.62 um.

The bands were placed beside the SRAM column where they could be. The port
buffers serve the tiles' north pins and cannot move. Without the writer band
the writer spreads into the value channels and the centre channel, and the
stacked bitmaps, 86.16 um high, set the column. The outline then shrinks by
4.32 um, but at placement 38 endpoints missed setup against 20, with paths
through the packer and the AXI registers up to 703 um long (runs top_outline_a
and top_outline_b). The writer band stays. The tree band lies under tiles 2 to
5, which stand over the SRAM column. Without it their 708 south pins could be
reached only over the macros on M5 and M6, since the macros block M1 to M4, so
it stays as well.

The required 5:1 is missed, and upright macros under this tile row cannot
reach it. The height is at least the margins, the link band, a tile and a
value macro, with no band between them:

    height >= 2 × 1.08 + 2.43 + T + 84 = T + 88.59 um
    width   = 8 T + 7 × 6.48 + 2 × 1.08 = 8 T + 47.52 um

5:1 needs 8 T + 47.52 >= 5 (T + 88.59), so a tile side T of at least
131.8 um, nearly four times the tile's area at 58%. With the bands it needs
160.6 um. With the 67.23 um tile, 5:1 would need 46.7 um channels against
the limit of 10 um. The macros fit in a row about 17 um high only when turned
R90 or R270. Their pins are 24 nm M4 squares on one edge, inside an M4
obstruction that covers the whole macro, so the router can reach a pin only
by an M4 wire along the pin's own track from outside the macro. Turned, that
edge faces north or south, M4 runs across it, and no access point exists.
That row was tried first on a stand-in of the top at 5.0:1 (run
top_turned_row), and global routing stopped with 1,218 SRAM pins without an
access point (``DRT-0073``). Upright, every SRAM pin was reached (run
top_upright_standin).

The root register sits below the gap between tiles 3 and 4, in a region that
holds it alone, so that the root's skid buffer and issue logic place freely
near it. The level-1 registers sit below tiles 1 to 2 and 5 to 6, and the
level-2 registers below each tile pair. The writer sits between the SRAMs and
the south-edge ingress pins. The top routes to M7.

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
The tile's own tree has a latency of 239 ps at SS, 164 ps at TT and 123 ps at
FF (run tile-2-signoff), and the top reaches each tile's ``clk`` pin earlier by
about that amount, so that the tile's flops and the top's see the same mean
arrival. The top's tree is built with a skew bound of 25 ps, and each tile pin
is then moved one level up its branch (runs top_cts_2 and top_route_4). Port
registers must lie within 5% of the period (45 ps) or 30 ps of the mean
arrival. The tile's port skew is 7.3 ps (run tile-2-signoff). The scan chains
still cross tiles at differing insertion delays, which is why each crossing
has a lockup latch.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's port budgets are derived from the top's so that the two levels add
up within 909 ps, less 30 ps of setup uncertainty, which leaves 879 ps to
share. Budgets count from the mean clock arrival at the tile's registers. The
tile's external delay holds everything outside the tile, the top's own wire
and buffers included.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 52

   * - Tile port
     - Outside
     - Inside
     - What the outside share covers
   * - ``pkt_last``, ``pkt_bitmap``, ``pkt_count``, ``pkt_values``,
       ``pkt_tag``
     - 650 ps
     - 229 ps
     - Level-2 register clock-to-output and up to about 100 um of buffered
       wire, with room for the tree's repeaters
   * - ``pkt_valid``, ``pkt_mask``
     - 500 ps
     - 379 ps
     - As above. They enable the input register's clock gate, whose enable pin
       sits about 160 ps ahead of the registers' mean arrival, so the inside
       share must hold that too
   * - ``pkt_free``, ``credit_err``
     - 700 ps
     - 179 ps
     - Up to about 460 um of wire to the root, the counter update and its
       setup
   * - ``link_*`` outputs and ``link_credit``
     - 600 ps
     - 279 ps
     - 450 ps beyond the top's ports and 150 ps for the top's port buffer and
       wire
   * - ``rst_n``
     - 400 ps
     - 479 ps
     - Reset synchronizer output and its buffered tree across the row
   * - ``scan_in``, ``scan_out``
     - 600 ps
     - 279 ps
     - As for the links
   * - ``scan_en``
     - 500 ps
     - 9.47 ns
     - In ``shift`` only, at 10 ns. Outside shift it is held low by case
       analysis

Run tile-1 gave ``pkt_valid`` and ``pkt_mask`` 650 ps like the rest of the
bus, and the input gate's enable missed by 53.2 ps at SS after routing. The
gate's enable is two gates deep from the ports, its clock pin sees the clock
at 91 ps against a mean of 253 ps at the registers, and its setup at SS is
68 ps. At 500 ps the tile closed (run tile-2). The level-2 registers sit about
100 um from the tile pins, which 500 ps still covers. With these budgets the
tile's sign-off timing has +17.1 ps of setup slack at SS in ``func`` and
``capture`` and +10.5 ps of hold slack at FF, with 0.6% of its cells SLVT
(run tile-2-signoff).

Each input and output takes a minimum external delay of 0, so each level meets
hold on its own. The inputs are driven by ``BUFx2_ASAP7_75t_R`` and each output
sees 5 fF. The tile registers each input bus and ``link_credit`` on entry and
drives each output from a register (``link_ready`` through an AND with
``rst_n``), so its own shares need only a register, a buffer and the wire to
the pin. The reset is the exception, because it fans out
inside the tile to all control flops and gate enables, and it keeps the larger
share. The ``pkt_free`` path is the longest single-cycle wire of the design,
and the top keeps most of the period for it. In run top_route_4 four root
credit counters fed from ``pkt_free`` still missed setup by up to 7.0 ps (an
estimate on the typical-only SRAM views).

Power
-----

Each tile has M1 and M2 rails, M5 and M6 straps at 5.4 um pitch, and its supply
pins on M6. The top adds M7 straps over everything, and M8 and M9 straps fed
from a 50 um bump array with VDD and VSS bumps alternating in a checkerboard
over the whole outline, 12 by 4 sites at 585.36 by 173.34 um. Sign-off feeds
each rail at its bumps' positions, with feed points on every strap of the
rail that lies under a 16 um pad.

M9 is thin, so the drop of the top is mostly spread along its straps from the
bumps. The M8 and M9 straps are 1.6 um wide, the widest that still takes one
cut a via, and run as VSS and VDD pairs at 6.25 um, an eighth of the bump
pitch, with 1.2 um between the two straps of a pair. Every pad then covers two
straps of its own rail. Signal routing stops at M7, so the pairs take no
routing tracks. With the pairs at 12.5 um the top dropped 2.09% on VDD in
sign-off (run release-1). The grid analysis of the routed top with the same
feed points halved the drop when the pitch was halved (0.92% to 0.46%, an
estimate without the workload's activity).

Peak load is a full-density broadcast to all cores with no backpressure, with
one set filling while the other drains. All six macros are then active. At
2.5 mW for each active 256x128 macro and 0.8 mW for each 256x32, the macros
draw 4 × 2.5 + 2 × 0.8 = 11.6 mW (an estimate from the abstract model). The
logic's share comes from the workload run's activity. A tile draws 4.19 mW on
the workload (run tile-2-signoff).

The limit is 3% static drop per rail at 1.25 times the peak load. Static drop
scales with current, and at the peak load itself it must stay below
3% / 1.25 = 2.4%. The two levels' drops add, and we split the limit between
them:

=========== ========= ========================================== ============================
Level       Share     Reason                                     Result
=========== ========= ========================================== ============================
Tile        0.5%      Fed over its whole M6 grid, which keeps    0.25% (run release-2)
                      the drop small
Top         1.9%      Carries the current of all tiles from the  1.47% on VDD and 1.00% on
                      bumps                                      VSS (run release-2, an
                                                                 estimate on the SRAMs'
                                                                 typical-only views)
Sum         2.4%      3% at 1.25 times the peak load
=========== ========= ========================================== ============================

Sizes
-----

The plan estimated about 22,000 cells a tile and 18,000 in the top, about
194,000 cells placed with the six SRAMs. ``FIFO_DEPTH`` was to be set within 6
to 12 at the first synthesis to come nearest 22,000, and the planned size
corrected if the tile stayed off, with nothing added or cut to reach it.

The tile synthesis sweep (``make depth-sweep`` on the RTL of 5ee60f5, before
scan flops, port buffers and the clock tree) gave:

======= ========== ==========
Depth   Cells      Flops
======= ========== ==========
6       7,068      2,638
8       8,050      3,260
10      9,065      3,880
12      9,665      4,500
======= ========== ==========

Depth 12, the top of the range, comes nearest and is set. The tile is then
about 44% of the planned 22,000 cells, because the FIFOs and aligners are much
smaller than the plan's estimates (2,644 and 4,487 cells at depth 8 against
6,000 and 8,000). We corrected the planned size to what synthesis gives, about
9,700 cells a tile, and nothing was added or cut to reach a count. The placed tile of run tile-2 has 11,746
cells with its scan flops, buffers and clock tree.

The top's synthesis with the tiles and SRAMs as black boxes (RTL near 50c1c2b,
an estimate) gave 17,615 cells and 5,084 flops:

=================================== ==========
Unit                                Cells
=================================== ==========
Ingress and compactor               1,669
Packer                              2,405
Set control                         213
Reader                              2,968
Root                                3,248
Tree                                988
Glue                                1,941
AXI registers                       2,743
BIST and TAP                        1,284
Rest of the top level               156
Total                               17,615
=================================== ==========

The AXI registers are larger than the plan's 1,500 cells because the 17
counters alone need 544 flops. The whole design is about
8 × 9,700 + 17,615 ≈ 95,000 cells synthesized. The corrected planned size is
therefore about 9,700 cells synthesized and 11,700 placed a tile, and about
131,000 placed in all, in place of the first estimate of 194,000. The cause is
the size of the tile's FIFOs and aligners, and nothing was added to reach a
count.

Verification
------------

A reference model gives the expected flit stream of each core and the cycles
of back-to-back tiles, and the flow-control protocol and the set hand-off are
model-checked (below). The self-checking testbench is written from this note
and the Interface note, not from the RTL. Its workload run is the peak load
above and gives the activity for power. The runs that cover each review
finding are listed in the Design review.

Each bench run is one plusarg set of ``designs/mcast_top.json``. All twelve
passed in Verilator on the RTL of eb1fb59 with the bench of fad2fa5
(``make bench``, run bench-eb1fb59 of the run record *Back-to-back tile
rate*):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Flits checked
     - Figures
   * - ``+test=workload``
     - 49,152
     - ``drain_overhead_cycles`` 8
   * - ``+test=random +seed=1``
     - 20,435
     -
   * - ``+test=random +seed=2``
     - 30,733
     -
   * - ``+test=slow``
     - 839
     -
   * - ``+test=short``
     - 11,266
     - ``short_tile_rate_64_pct`` 100, ``short_tile_rate_16_pct`` 100
   * - ``+test=back_to_back``
     - 28,784
     - ``back_to_back_rate_N_pct`` 40, 66, 85, 100, 100, 100 for *N* = 1, 2,
       3, 4, 16, 64; ``back_to_back_tail_rate_N_pct`` 66, 80, 94, 98 for
       *N* = 2, 4, 16, 64
   * - ``+test=switch``
     - 31,176
     -
   * - ``+test=latency``
     - 184
     -
   * - ``+test=limits``
     - 10,698
     -
   * - ``+test=reset``
     - 14,896
     -
   * - ``+test=tap``
     - 8,048
     -
   * - ``+test=registers``
     - 90
     -

The back-to-back run derives the cycle of every take, first read and flit of
its tiles from the rules of Rate of back-to-back tiles and fails on any that
is off. Its parts are nine tiles of 1, 2, 3, 4, 16 and 64 dense groups, nine
tiles of 2, 4, 16 and 64 groups that each end in a tail flit, a part with
every other set's mask zero, one of all-zero and dense tiles in turn, and one
of mixed lengths with shorter tiles after longer ones. Each figure is taken
over tiles 2 to 7 of its part, three round trips of each set, so it is the
table's rate rounded down, and the rate goals of the sign-off configuration
hold it there. At a core port, nine dense tiles of *N* ≥ 4 groups take
exactly 9\ *N* cycles from the first flit to the last, which an ingress
buffer could not hide. A last part stalls every core for 60 cycles and
requires every tile from the seventh after the stall to reach the port on
time again (see After a stall).

The switch run stops the root inside the last reads of a set while the next
tile's first groups are taken early, for 1, 3 and 48 cycles, and checks the
hold, ``STATUS`` and ``COUNTn`` inside it. It also clears ``CTRL.ENABLE``
around the early take, lands a mask write at the edge at which the set
samples its mask and beside it, and times a BIST start against a tile that
has just taken its set, which must be refused.

On the RTL of release 1.0 (run bench-1.0) the back-to-back and switch runs
fail, with back-to-back figures of 33, 50, 60, 66, 88 and 96 for the six dense
lengths, and the other ten pass.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the flow-control protocol and the set hand-off at the
smallest sizes at which requests collide.

* The flow-control model has one tile with two cores, ``FIFO_DEPTH`` 2, a core
  buffer of 2 flits, three layer tiles of two packets, and one reset of the
  broadcaster alone at any point. The mask of each drain is free, so each
  order of a mask write against its sample is covered. It checks that the
  root credits cover the FIFO, that no flit is sent without a credit, and that
  every packet reaches its cores.
* The set pipeline model steps one clock cycle per rule through the
  ``act_ready`` register, the ingress register, the compactor stage, the
  packer input and write registers, both sets with their claims and handed
  first bitmap words, the reader, the read stages, the skid buffer and the
  root. Sets hold 4 packets, the smallest size at which a tile's first group
  is taken three reads before its set is released and its first write follows
  the set's last read at the next edge. Groups, ``act_last``, the tail mark,
  ``CTRL.ENABLE``, the BIST selection and a blocked root are free inputs in
  each cycle. It checks that the skid buffer holds every read in flight, that
  one set drains at a time, that no set is read unless it drains, that no
  macro is accessed with its clock gate closed or read and written at one
  edge, that nothing functional touches the SRAMs during BIST, that no
  unwritten word is read, that no write reaches a set before its last read,
  that packets leave the macros once, in order and with their own tile's tag,
  that no group is lost in the hold and only later groups of the held tile
  wait behind it, that a first packet waits only for a set that drains and
  only after a stop of the reader, that back-to-back tiles of 4 groups keep
  ``act_ready`` high, and that each stored packet reaches the root.

Both passed in a ``make model THREADS=2`` run on the models of commit 3575a0c
(4,467,218 states in 102 s and 251,081 states in 25 s, 3 min 31 s for the
whole run with its variants). ``make model-bound`` runs the set pipeline model
with sets of 5 packets, where the bound of four early reads decides (478,279
states in 46 s). The models found each of the rules below necessary, and the
runs also check that changing any one of them gives its counterexample.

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
   * - A set's clock gate opens for each access on its macros
     - A write with the set's clock gate closed
   * - The packer hands the first bitmap word to the reader at FULL
     - ``act_ready`` falls at full rate
   * - The fill pointer toggles with the closing group
     - ``act_ready`` falls at full rate
   * - A set turns EMPTY at the edge of its last read address
     - A first packet waits with the reader never stopped
   * - ``act_ready`` rises early with at most four reads left, neither three
       nor five
     - ``act_ready`` falls at full rate (three), a first packet waits with the
       reader never stopped (five, at 5 packets)
   * - A tile's first group is taken only for an unclaimed set
     - A first packet waits for a FULL set that cannot drain while ENABLE is
       clear
   * - A tile's first packet waits at the packer input while its set is not
       EMPTY
     - A read and a write of one set at one edge
   * - ``act_ready`` is low in every cycle of the hold
     - A group lost in the hold
   * - A set's state leaves EMPTY at the tile's first packer write
     - A read of a set that is FILLING
   * - A set's tag and count start at the tile's first packer write
     - A packet with another tile's tag, a read beyond the count
   * - BIST is granted only with both sets unclaimed
     - A write during BIST
   * - BIST is granted only while ``act_ready`` is low
     - A write during BIST

The set pipeline model also takes three positions that the sections above
leave open, and the RTL must take the same:

* The claim, like the fill pointer in the rule for a tile's first group
  (section Ingress), is taken as it stands after the edge that ends cycle
  *t*, so a first value read issued in *t* has ended it. Judged on the claim
  held in *t*, a tile of four groups loses the first cycle of its early
  window.
* The reader holds one handed first bitmap word per set, because both sets
  can be FULL with their words waiting (after a tail-marked tile, a root stop
  or ENABLE cleared).
* Back-to-back tiles of 4 groups or more run at one group a cycle only when
  no tile is shorter than the tile before it. A tile *k* groups shorter than
  the one before it costs *k* cycles, because its successor in the other set
  waits for that set's longer drain.

The condition of the early rule that the set's drain has started follows
from the claim, because a set that is not claimed is EMPTY or DRAINING. The
model passes without it (251,081 states), so the RTL may leave it out. The
set pipeline model also takes the rule that ``act_ready`` does not wait for
a set while groups are dropped after a 512-group cut.

The RTL derives the early window from a registered near-end flag and predicts
the hold from its registers, where the model computes both from its state.
That the two agree is left to the testbench. The models leave out the packet
contents (a packet is its tile, index and tag), the byte aligner (one packet
per flit), masks, the counters, the AXI domain, the TAP and its synchronizers
(the BIST selection is an input of the cycle), the rates of tail-marked and
shortened tiles, and all sizes beyond those above.
