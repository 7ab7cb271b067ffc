Protocol models
===============

We check the two protocols of the broadcaster in Murphi before and beside
the RTL. The flow-control model follows packets from the root through one
tile to two cores, with root credits, link credits and ``link_ready``. The set
pipeline model steps the hand-off of a set between packer and reader one
clock cycle at a time, through the set switch without idle cycles. Both run
at the smallest sizes at which requests collide. A Python reference model
gives the flit stream that each core must see, for the testbench.

``make model`` runs the reference model's self-test, both Murphi models and
one variant per plan rule, which must fail with its message. It runs outside
CI and installs Debian's ``rumur`` if it is missing. The generated C is
compiled with ``-O2 -mcx16``. The models run on ``THREADS`` threads (4 by
default) and the variants on one, so that each variant finds the same first
error in every run. Each run has a limit of five minutes. ``make model-bound``
runs what ``make model`` leaves out to stay within five minutes in all: the
other value of each open choice (which must pass), the set pipeline model
with sets of five packets, and the same model with the backlog flag as an
input.

Flow-control model
------------------

The model holds the root's credit counter for each core, the packet tree as an
ordered channel, one tile with two ports and two cores. A port has a packet
FIFO, an aligner register that holds one flit, a link credit counter and
``link_ready``. A core has a flit buffer, a count of freed slots whose credits
it has not yet sent, and the credit pulses on their way back to the port. The
link is one ordered channel per core that carries flits and the edges of
``link_ready``, because both travel on the same wires. Every step can take
any time, so each core can be slow at any moment.

The root drains three layer tiles of two packets each, alternating between the
two sets. The mask of each drain is chosen freely from 0 to 3, which covers
every order of a mask write against its capture. A zero mask drains the set
without sending anything. One reset of the broadcaster alone may come at any
point, with traffic in flight anywhere.

Sizes are ``FIFO_DEPTH`` 2 and a core buffer of 2 flits.

What it checks
~~~~~~~~~~~~~~

* Every flit that reaches a core is the next packet issued to that core, so
  nothing is lost, repeated or reordered. After a reset only the flits
  already on the link may still arrive.
* A core sees each layer tile from its first packet. After a fall of
  ``link_ready`` the next flit starts a tile.
* Messages a state does not expect are errors: a flit while the core sees
  ``link_ready`` low, a second fall or rise, a ``pkt_free`` pulse with no
  credit outstanding, a packet for a full FIFO, a flit for a full core buffer
  and a link credit beyond the core buffer depth.
* For every core, root credits, packets in the tree for that core, FIFO
  entries and free pulses in flight add up to ``FIFO_DEPTH``.
* While ``link_ready`` is high at both ends, the port's link credits, flits on
  the link, flits in the core buffer, unsent credits and pulses in flight add
  up to the core buffer depth.
* From every reachable state, a state in which every issued packet has
  reached its cores can still be reached. This is the deadlock check. Rumur's
  own deadlock detection is off, because the finished state has no moves.

What we decided
~~~~~~~~~~~~~~~

* A packet is one flit. The byte aligner's packing is left to the testbench
  and the reference model.
* The 16-cycle ``LINK_READY_DELAY`` is modelled by what it guarantees. A port
  raises ``link_ready`` only after its core has taken the fall and no credit
  pulse is on the wire.
* A core returns its buffer depth on every rise it sees, frees slots in any
  order of time, and on a fall drops its buffer and its unsent credits.
* A reset loses the tile that is draining. Later tiles count as stored again
  after the reset.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The byte aligner, ``link_bytes``, ``link_tag`` and partial flits.
* Saturation at 31 and ``LINK_ERR``. Here the link counter must never exceed
  the core buffer, which is stricter.
* Cycle timing, so the 6-cycle credit loop, throughput, the FIFO bypass and
  ``STALL[n]`` are not checked.
* Other tiles, a reset of a core, and a second reset.

Set pipeline model
------------------

One rule is one clock cycle of the top, from ``act_ready`` to the root. The
inputs of each cycle are a group offered (with ``act_last``), the density of
a tile's first packet when the packer closes the tile, the tail mark of a
tile whose last read is due, a root blocked by missing credits, the value
``CTRL.ENABLE`` takes and the synchronized BIST selection. The model holds:

* the ``act_ready`` register, the ingress register, the compactor stage, the
  packer input and the write registers
* both sets, each with its state, count, tag, claim, the first bitmap word
  handed to the reader (with its first packet's density), and four packet
  slots
* the fill and drain pointers, the tag counter and the drop state after a cut
* the reader's drain (set, next read, the switch idle cycles), the read
  address register, the SRAM output and the read data register
* the skid buffer count and the root register
* the aligner's pending tail flit

A read takes its macro edge at the end of the cycle after its address is
registered, and a write at the end of the cycle in which the write registers
hold it, as in the Specification, section Pipeline and latency. On the
model's traces a tile of four groups whose closing group is taken in cycle
*c* gets its first value read in *c* + 4, the next tile's first group for the
set in *r* − 2 and that tile's first write in *r* + 2, with *r* the cycle of
the last read. These are the cycles of the Specification, section Rate of
back-to-back tiles.

Sets hold 4 packets. This is the smallest set in which a tile's first group
can be taken three reads before its set is released. The second ``act_ready``
rule first holds at the drain start of a 4-packet tile, where *d* = *r* − 3,
so the first group is taken in *r* − 2 and its first write follows the last
read's macro edge at the next edge. A root stop inside those three reads then
gives the hold. A tile is closed by ``act_last`` or by its fourth group, and
the groups after a cut are dropped up to the next ``act_last``.

At 4 packets every drain that has started has at most four reads left, so
the bound of four reads decides nothing. ``make model-bound`` therefore runs
the model with sets of 5 packets, where it must pass, and with the bound
raised to five, where it must fail.

Release 1.2 changes the switch after a tile that ends in a tail flit. In the
cycle of a set's last read the reader decides whether the next set's first
read waits one cycle. It waits when the tile is tail-marked and the next
set's first packet has 16 nonzero bytes or its tile has one group, because
the aligner can then not take that packet beside the tail flit. The density
and the one-group test come from the packer's hand-off when the other set's
tile closes in that cycle, and from the handed first bitmap word otherwise. A
set without a handed word asks for no idle cycle. The backlog flag adds one
more idle cycle. It is an input in the cycle of the last read, which only
``make model-bound`` sets free, because it more than doubles the run time.

The aligner is stepped on the packets at their macro edge. Without a root
stop each packet reaches the aligner a fixed number of cycles later, so
packets that leave the macros in consecutive cycles meet the aligner in
consecutive cycles. A tail-marked tile's last packet leaves a tail flit for
the next cycle. In that cycle the aligner takes the next packet only if it
completes no flit, which is a sparse first packet of a tile of two groups or
more.

What it checks
~~~~~~~~~~~~~~

* The skid buffer plus the reads in flight never exceed 4 entries, and a push
  into a full skid buffer is an error.
* One set drains at a time.
* No set is read while it is FILLING, or while it is not DRAINING except for
  its last read after the release. No macro is accessed while its set clock
  gate is closed, and no set is read and written at one edge.
* Nothing functional reads or writes a macro while BIST is active.
* No word is read that was not written since its set was last released, and
  the last packet read is the one at the set's count.
* Writes go only to a set that is FILLING (or FULL, for its last write), and
  no write reaches a set before its last read of the previous tile has reached
  the macros.
* Packets leave the macros once each and in order, each with the tag of its
  own tile.
* No group is taken while the hold stalls the ingress register, so no group
  is lost or overwritten in the hold. Only later groups of the held tile wait
  behind its first packet.
* A first packet waits at the packer input only for a set that is DRAINING,
  and only after the root has stopped the reader in that drain.
* While the source offers a group in every cycle, ``CTRL.ENABLE`` stays set,
  the root never blocks, the reader has no switch idle cycle and each tile has
  4 groups or more and no fewer than the tile before it, ``act_ready`` never
  falls once it has risen. Tail-marked tiles followed by a sparse first packet
  are part of this.
* No packet waits at the aligner beside a tail flit, so a dense first packet
  or a one-group tile never follows a tail-marked tile's last read in the
  next cycle. At one packet a cycle a packet that waited once would stay in
  the FIFO as a backlog, so this is also the check that no FIFO grows.
* The aligner never takes a packet that completes a flit beside a tail flit,
  because the link carries one flit a cycle.
* The reader never idles after a tail-marked tile when the next set is FULL
  in the following cycle, its first packet is sparse and its tile has two
  groups or more. Its first read then follows the last read at once.
* From every reachable state, a state with both sets EMPTY and the pipeline
  empty can still be reached.

The run also reports cover points, which were all reached: a full skid
buffer, a drain that follows the previous one without a bubble, a first group
taken while its set drains, a first packet held at the packer input, a first
packet that passes while the last read of its set is in the address register,
both sets FULL with both first bitmap words held, the reader idle after a
tail-marked tile, a sparse first packet taken beside a tail flit, a dense
first packet waiting in the cycle of a tail flit, BIST running, and groups
dropped while both sets are held. Two switch idle cycles (tail mark and
backlog) are reached in the run with the backlog input, and the point is
counted as met in the other runs.

Every assertion and invariant that no variant below reaches was seen to fail
once, on a copy of the model with a fault planted for it. The copies were not
kept.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Planted fault
   * - Functional read during BIST
     - BIST granted without both sets EMPTY
   * - Read of a set that is not draining
     - Drain start leaves the set FULL
   * - Read with the set clock gate closed
     - Gate also open in FULL, closed after the release
   * - Read of an unwritten word
     - Slots cleared at the last read address
   * - Packet lost, repeated or out of order
     - Drain pointer not toggled after a drain
   * - Last packet not at the count
     - Packet 0 of every tile marked last
   * - Write to a set the packer does not own
     - No FILLING at the first packer write
   * - Write to a set before its last read reached the macros
     - No hold, and the three read checks that fire first removed
   * - First bitmap word handed over one not yet used
     - Handed word kept at the drain start
   * - One set drains at a time
     - Set kept DRAINING at its release
   * - Skid buffer holds every read in flight
     - One read more allowed in flight
   * - Every stored packet reaches the root
     - Reader gap after a tail-marked tile never ends
   * - Only later groups of its own tile wait behind a first packet
     - No claim, with the check that a first packet waits only for a set that
       drains removed
   * - Bitmap read of a set that is not FULL (macro read of word 0,
       ``FIRST_WORD_HANDED`` false)
     - Word 0 read from any set that is not EMPTY
   * - Read and write of one set in one cycle, on that macro read
     - Word 0 read once the packer input holds the closing packet, rate check
       removed

What we decided
~~~~~~~~~~~~~~~

* A packet is one SRAM slot. The three macros of a set count as one, so the
  reader's bitmap reads from word 1 on fall inside its value reads, and any
  read and write of one set at one edge is a collision. This is stricter than
  the macros.
* Packets are checked as they leave the macros. The read data register, the
  skid buffer and the root register are first in, first out, so the model
  keeps only their valid bits and the skid count. A packet can be lost there
  only by a skid buffer overflow, which is checked.
* Tile numbers and tags count from the tile being read, modulo 4. States that
  differ only in the number of tiles read are then one state. At most three
  tiles are live at once (the one being read, the other set's and one taken
  early), so four values tell them apart.
* The tail mark is a free input in the cycle in which a set's last read is
  due, for tiles of two packets or more. It follows from the packet lengths,
  which the model leaves out. So is the first packet's density, chosen when
  the packer closes a tile of two groups or more. Both choices are free of
  each other, which allows some tiles that no byte pattern gives (a
  two-packet tile with a dense first packet never ends in a tail flit).
* The aligner sees only three kinds of packet: one that completes a flit by
  itself (dense first packet, or the packet of a one-group tile), the last
  packet of a tail-marked tile, and any other. A middle packet never follows
  a tail flit, because packets leave the macros in order.
* ``act_ready`` is registered from the ENABLE and ``bist_active`` values held
  in the cycle, so it falls in the cycle after ENABLE first reads 0. For a
  first group it takes the fill pointer and the claim after the edge, the set
  state held in the cycle, a last read issued in it, and the reads left at its
  start. Its hold term is the hold of the next cycle, from the packer input
  and the set states after the edge.
* The hold stalls the packer input, the compactor stage and the ingress
  register together, so a group taken in a hold cycle counts as lost.
* A BIST request is judged on the values held before the edge (rule R7). The
  end of BIST empties both sets, clears the claims and the handed words,
  returns both pointers to set 0 and keeps the tag counter and the drop state.
* The early rule's condition that the set's drain has started is a constant
  (``EARLY_AFTER_START``). The model passes without it, because a set that is
  not claimed is always EMPTY or DRAINING.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Packet contents, the reader's byte offset and 32-byte window, bitmaps two to
  a word and the packer's staging register. Which tiles end in a tail flit is
  a free choice.
* Masks, zero-mask sets and the counters.
* The tree, the tiles, resets and the 512-group limit (the cut here is at the
  fourth group).
* The BIST march itself. Only its ownership of the macros is checked.
* AXI timing. ENABLE may change in any cycle.
* Dropped groups, which leave the model at the take.
* How the RTL derives the early window and the hold prediction from its own
  registers. The model computes both from its state.
* The rates of tiles that are shorter than the tile before them, and the
  rate figures of tail-ending tiles, which the reference model derives.
* The tree, the port FIFO, root credits and link credits. The aligner is
  stepped at the macro edge, which is exact only while the root does not
  stop. A root stop can close the reader's idle cycle in the skid buffer, so
  that a dense first packet meets the tail flit and waits. The model neither
  shows nor excludes that case. The backlog cycle, not the tail rule, clears
  it, and the backlog flag here is a free input rather than the credit count.
* The aligner's wait for a link credit. The link returns a credit in every
  cycle, so a tail flit never waits.

Results
-------

The figures below come from one ``make model THREADS=4`` run and one ``make
model-bound THREADS=4`` run on the models of commit e41fcac. The whole ``make
model`` took 4 min 22 s and ``make model-bound`` 4 min 27 s. Run times vary
by about 25% between runs on a shared machine (an earlier ``make model`` on
the same models took 4 min 33 s).

.. list-table::
   :header-rows: 1
   :widths: 52 16 18 14

   * - Run
     - States
     - Rules fired
     - Time
   * - Flow-control model
     - 4,467,218
     - 25,716,888
     - 87 s
   * - Set pipeline model
     - 348,019
     - 3,455,494
     - 54 s
   * - Set pipeline, early rule without the drain-start condition
       (``EARLY_AFTER_START`` false, ``make model-bound``)
     - 348,019
     - 3,455,494
     - 55 s
   * - Set pipeline, sets of 5 packets (``make model-bound``)
     - 650,602
     - 6,360,670
     - 109 s
   * - Set pipeline, backlog flag as an input (``make model-bound``)
     - 464,963
     - 5,769,382
     - 87 s

All five runs end with no error found. The choice run explores the same
states as the model itself, which shows that the drain-start condition never
decides. Each variant below fails in under ten seconds, compilation included.
The set pipeline model of release 1.1 had 251,081 states in the runs on
commit 3575a0c. The density of each tile's first packet and the aligner's pending
tail flit account for the rest.

Counterexamples and bench cases
-------------------------------

Each rule of the plan that the models needed is a constant in the model. With
the constant changed, the model gives the counterexample below, and ``make
model`` (or ``make model-bound`` for the last row) checks that it still does.
Each counterexample is a bench case for the RTL. Cycle numbers are the
model's, with cycle 0 the first cycle after reset and ENABLE written in cycle 0,
so that ``act_ready`` can first be high in cycle 2.

============================ ============================================ ==============
Rule changed                 Failure                                      Model
============================ ============================================ ==============
``CORE_DROPS_CREDITS``       No flit without a credit                     Flow control
``READY_WAITS``              No flit without a credit                     Flow control
``TREE_VALID_RESET``         Root credits cover the FIFO                  Flow control
``READ_AHEAD_LIMIT``         Skid buffer overflow                         Set pipeline
``GATE_FOLLOWS_ACCESS``      Write with the set clock gate closed         Set pipeline
``FIRST_WORD_HANDED``        ``act_ready`` stays high at full rate        Set pipeline
``POINTER_AT_CLOSE``         ``act_ready`` stays high at full rate        Set pipeline
``RELEASE_AT_ADDRESS``       A first packet waits only after the root     Set pipeline
                             stopped the reader
``EARLY_READS`` 3            ``act_ready`` stays high at full rate        Set pipeline
``CLAIM``                    A first packet waits only for a set that     Set pipeline
                             drains
``HOLD``                     Read and write of one set in one cycle       Set pipeline
``READY_LOW_IN_HOLD``        Group lost or overwritten in the hold        Set pipeline
``STATE_AT_FIRST_WRITE``     Read of a set that is filling                Set pipeline
``TAG_AT_FIRST_WRITE``       Packet with another tile's tag               Set pipeline
``COUNT_AT_FIRST_WRITE``     Read beyond the packet count                 Set pipeline
``BIST_NEEDS_UNCLAIMED``     Functional write during BIST                 Set pipeline
``BIST_NEEDS_READY_LOW``     Functional write during BIST                 Set pipeline
``EARLY_READS`` 5, sets of 5 A first packet waits only after the root     Set pipeline
                             stopped the reader
``TAKE_BESIDE_TAIL``         A packet waits beside a tail flit            Set pipeline
``IDLE_AFTER_TAIL``          A packet waits beside a tail flit            Set pipeline
``ONLY_SPARSE_BESIDE_TAIL``  Two flits on the link in one cycle (with     Set pipeline
                             ``IDLE_AFTER_TAIL`` false)
``IDLE_ONLY_IF_WAITING``     A sparse first packet waits after a tail     Set pipeline
                             mark
``IDLE_FROM_HANDOFF``        A sparse first packet waits after a tail     Set pipeline
                             mark
============================ ============================================ ==============

The set pipeline model of release 1.0 had three more rules, which the
Specification no longer has. A set now turns FULL one edge before its last
write and hands its first bitmap word to the reader, so the rule that a set
turns FULL only after its last write, and the bitmap prefetch that it
protected, are gone (``FIRST_WORD_HANDED`` takes their place). ``act_ready``
is now registered from the values held in the cycle, and the BIST grant waits
for ``act_ready`` low instead (``BIST_NEEDS_READY_LOW`` replaces
``READY_FROM_NEXT``). A tile's first group no longer waits for an EMPTY set,
and the claim replaces that rule (``CLAIM`` replaces ``START_NEEDS_EMPTY``).
The two choices of release 1.0, the fill pointer toggle and the release at
the last read address, now each cost the rate and are rules.

The last five rows are the switch rule of release 1.2. ``IDLE_ONLY_IF_WAITING``
false is the reader of release 1.1, which idles after every tail-marked tile,
and ``TAKE_BESIDE_TAIL`` false is its aligner. ``ONLY_SPARSE_BESIDE_TAIL``
alone changes nothing that the model can reach, because the reader never
lets a dense or one-group first packet meet a tail flit. It is therefore
checked together with a reader that never idles. In the five traces below
cycle 0 is the first cycle after reset, the groups of tile A are taken in
cycles 2 and 3 (``act_last`` in 3) and those of tile B in 4 and 5 or in 5
alone. A is drained from set 0 with its first read in cycle 7 and its last,
tail-marked, in 8. ``CTRL.ENABLE`` toggles in some cycles of the traces,
which changes none of these cycles, and the bench keeps it set.

Credits kept across a fall (``CORE_DROPS_CREDITS``)
  ``link_ready`` rises and the core has two credits to return. The
  broadcaster is reset before it sends them. If the core keeps them across
  the fall, it returns them after the next rise on top of its depth, and the
  port holds four credits for two slots.

  *Bench case.* Pulse ``rst_n`` within a few cycles after ``link_ready`` rises,
  while the bench's core still has credits to send, and again while it holds
  flits. The bench's core drops its unsent credits at the fall and checks that
  no flit arrives without a free slot.

Credit pulse in flight at a reset (``READY_WAITS``)
  A credit pulse is on its way to the port when the broadcaster is reset. If
  ``link_ready`` rises before the pulse arrives, the pulse is counted on top
  of the depth that the core returns after the rise.

  *Bench case.* Give the bench's credit path a round trip of 15 cycles, the
  longest that a core may have, pulse ``rst_n`` while pulses are in flight, and
  check that pulses arriving while ``link_ready`` is low are ignored, that
  ``link_ready`` rises 16 cycles after the tile's reset ends, and that the
  port then sends no more flits than the core's depth before new pulses.

Packet in the tree at a reset (``TREE_VALID_RESET``)
  A packet issued just before the reset is still in the tree. The reset
  restores the root credits, and the packet then lands in the emptied FIFO,
  so the FIFO holds one entry more than the credits allow and a packet of the
  lost tile follows the reset.

  *Bench case.* Pulse ``rst_n`` in each of the 1 to 5 cycles after an issue.
  No flit of the earlier tile may appear after ``link_ready`` rises, which the
  reference model's reset epochs check.

Root blocked with reads in flight (``READ_AHEAD_LIMIT``)
  The root is blocked while three reads are in flight and the reader keeps
  issuing. The skid buffer takes a fifth packet.

  *Bench case.* Withhold a core's link credits in the middle of a set so that
  the root holds for 20 cycles or more, then release them. The stream must
  match the reference model, and an assertion on the skid count holds it at
  4 or less.

Set gate from the state (``GATE_FOLLOWS_ACCESS``)
  A one-group tile turns its set FULL one edge before its only write, and a
  set turns EMPTY at its last read address. A gate enabled only by the set's
  state (FILLING, DRAINING or BIST) is closed for the last write of every tile
  and for the last read of every set.

  *Bench case.* Check the first and last packet of every tile against the
  reference model, with an assertion that no macro enable is high in a cycle
  in which its set clock is gated.

First bitmap word from the macro (``FIRST_WORD_HANDED``)
  Tiles of four groups arrive back to back. If the reader reads word 0 of
  the bitmap macro once the set reads FULL, each drain starts a cycle late,
  the early window of the next tile moves with it, and ``act_ready`` falls in
  cycle 10.

  *Bench case.* The back-to-back run at four groups a tile must measure 100%.

Fill pointer toggled at FULL (``POINTER_AT_CLOSE``)
  A tile of four groups closes in cycle 5. If the fill pointer toggles only
  when the set turns FULL, the next tile's first group waits and
  ``act_ready`` is low in cycle 6.

  *Bench case.* As for ``FIRST_WORD_HANDED``.

Release after the last macro edge (``RELEASE_AT_ADDRESS``)
  Set 0 issues its reads in cycles 9 to 12 and the next tile's first group is
  taken in 10. If the set turns EMPTY only after the last read's macro edge,
  the first packet waits at the packer input in 13 although the root never
  blocked, and ``act_ready`` is low in 13.

  *Bench case.* As for ``FIRST_WORD_HANDED``, with ``act_ready`` checked high
  in every cycle of the run.

Bound of four reads (``EARLY_READS``)
  With a bound of three, ``act_ready`` is low in *r* − 2 (cycle 10) for
  tiles of four groups. With a bound of five and sets of five packets, the
  first group taken with five reads left (cycle 15) reaches the packer input
  in 18, the cycle of the last read, and waits although the root never
  blocked.

  *Bench case.* Back-to-back tiles of four and of five groups at full rate,
  with ``act_ready`` checked high throughout.

Tile taken behind a tile still in the pipeline (``CLAIM``)
  One-group tiles go into set 0 in cycle 2 and into set 1 in cycle 3, and
  ENABLE reads 0 from cycle 4. Without the claim ``act_ready`` is high in 4
  for set 0, which is still EMPTY because its tile has not been written, and
  a third tile is taken for it. Set 0 turns FULL in 6 and cannot drain while
  ENABLE is 0, so the third tile's first packet waits at the packer input
  from cycle 7 for a set that never drains.

  *Bench case.* Offer three one-group tiles back to back and clear ENABLE
  in the cycle of the second. The third must not be taken, and BIST must be
  refused until ENABLE is set again and both tiles have drained.

First packet passed before the last read (``HOLD``)
  Set 1 holds a 3-packet tile whose first read issues in cycle 11. The first
  group of its next tile is taken early in 12, and the root blocks in 12 to
  14 with the last read still to issue. The first packet reaches the packer
  input in 15, the cycle in which the last read issues. Without the hold it
  passes in 15, and its write meets the last read's macro access at the edge
  that ends 16. With the hold it passes in 16.

  *Bench case.* Withhold credits during the last three reads of a set while
  the next tile's first groups are taken early. The per-macro assertion of
  rule R6 must hold, ``act_ready`` must be low from *t* + 3 to *r*′, and the
  stream must match the reference model.

``act_ready`` high in a hold cycle (``READY_LOW_IN_HOLD``)
  In the trace of ``HOLD``, ``act_ready`` is still high in cycle 15 while the
  first packet waits, and the group taken in 15 is lost because the stalled
  ingress register does not load.

  *Bench case.* As for ``HOLD``, with ``act_valid`` high in every cycle.

State changed at the take (``STATE_AT_FIRST_WRITE``)
  Set 0 starts its drain of two packets in cycle 7 and the next tile's first
  group is taken for it in 8. If the set's state changes at the take, it reads
  FILLING from 9 while its last read is in the address register, and it would
  turn EMPTY at that read while the new tile fills.

  *Bench case.* Read ``STATUS`` in the cycles after an early take. It must
  show DRAINING until the last read and EMPTY until the first packer write.

Tag and count set at the take (``TAG_AT_FIRST_WRITE``, ``COUNT_AT_FIRST_WRITE``)
  A 3-packet tile in set 0 is read in cycles 8 to 10 and the next tile's first
  group is taken for set 0 in 9. A tag set at the take goes with the last
  read, which issues in 10, and a count cleared at the take leaves the reader
  with two reads beyond the count.

  *Bench case.* Check ``link_tag`` of the last packets of every tile in the
  back-to-back runs, and ``COUNTn`` during a drain with an early take.

BIST granted with a group in the ingress pipeline (``BIST_NEEDS_UNCLAIMED``)
  ENABLE reads 1 only in cycle 1, so ``act_ready`` is high in 2 and a first
  group is taken. A BIST request in 5 meets both sets EMPTY, ``act_ready`` low
  and ENABLE 0, and is granted unless the claim holds it. The group's write
  lands in 6 while ``bist_active`` is high.

  *Bench case (rule R21).* Hold ``act_valid`` high, clear ENABLE, and move the
  BIST_START Update-DR over the next few cycles. No macro may be written while
  ``bist_active`` is high, and each group taken must be stored and delivered.

BIST granted in the last ``act_ready`` cycle (``BIST_NEEDS_READY_LOW``)
  ENABLE reads 0 from cycle 2 while ``act_ready`` is still high in 2. A group
  taken in 2 meets a BIST request at the same edge. Granted on ENABLE and the
  set states alone, BIST starts with the group in the ingress register, which
  is then written during BIST.

  *Bench case.* As for ``BIST_NEEDS_UNCLAIMED``, with the request in the
  first cycle in which ENABLE reads 0.

Aligner of release 1.1 (``TAKE_BESIDE_TAIL``)
  A and B have two groups each, A ends in a tail flit and B's first packet is
  sparse. B turns FULL at the edge that ends cycle 8, the reader issues B's
  first read in 9, and B's first packet reaches the aligner in the cycle in
  which A's tail flit leaves. An aligner that takes nothing in that cycle
  leaves it in the FIFO, where it stays as a backlog at one packet a cycle.

  *Bench case.* Tile A of two groups whose packets hold 12 and 8 nonzero
  bytes (14 + 10 bytes, so a tail flit), then tile B of two groups with 4 and
  4 nonzero bytes, back to back with ``act_valid`` high and every link credit
  returned at once. B's first read must issue in the cycle after A's last,
  B's first packet must be taken while A's tail flit is on ``link_data``, the
  FIFO must be empty in the next cycle and the backlog flag must stay clear.
  The stream must match the reference model.

Reader that never idles after a tail (``IDLE_AFTER_TAIL``)
  A has two groups and ends in a tail flit, and B is a one-group tile taken in
  cycle 5. B's only read issues in cycle 9, right after A's last, and its
  packet, which is last and completes a flit, meets the tail flit and waits.

  *Bench case.* Tile A as above, then a one-group tile B. The reader must
  issue nothing in cycle 9 and B's read in 10, B's flit must leave in the
  cycle after A's tail flit, and the FIFO must hold nothing beyond the head.
  The same run with B's single packet replaced by a two-group tile whose first
  packet has 16 nonzero bytes must also idle one cycle.

Packet of any kind taken beside a tail flit (``IDLE_AFTER_TAIL`` and ``ONLY_SPARSE_BESIDE_TAIL``)
  The trace of ``IDLE_AFTER_TAIL``, with an aligner that also takes B's packet
  in the cycle of the tail flit. B's flit and the tail flit are then both due
  in that cycle.

  *Bench case.* As for ``IDLE_AFTER_TAIL``, with an assertion at each port
  that the aligner takes no last packet and no packet of 16 nonzero bytes in
  a cycle in which it sends a tail flit.

Reader of release 1.1 (``IDLE_ONLY_IF_WAITING``)
  A and B have two groups each, A ends in a tail flit and B's first packet is
  sparse. B's tile closes at the packer input in cycle 8, the cycle of A's last
  read, and B is FULL with its word handed in 9. A reader that idles after
  every tail-marked tile issues nothing in 9.

  *Bench case.* As for ``TAKE_BESIDE_TAIL``, with B's first read checked in
  cycle 9. Back-to-back tail-ending tiles of 4 and 16 groups whose first
  packets are sparse must measure 100%.

Idle rule from the handed registers only (``IDLE_FROM_HANDOFF``)
  The trace of ``IDLE_ONLY_IF_WAITING``. In cycle 8 B's first bitmap word is
  handed at the edge that ends the cycle, so set 1 holds no handed word yet.
  A rule that idles when it finds none idles in 9. At full rate this happens
  at every other switch, since the idle cycle moves the next hand-off one
  cycle ahead of its last read.

  *Bench case.* As for ``IDLE_ONLY_IF_WAITING``. A rate of 88.9% at 4 groups
  or 97.0% at 16 shows this fault.

Findings for the specification
------------------------------

The set pipeline model found three places where the Specification, section
Sets and the hand-off between packer and reader, needs a position. The model
takes each of them, and the Specification, section Protocol models, states
them.

* ``act_ready``'s rule for a first group is judged on the fill pointer and the
  claim as they stand after the edge that ends cycle *t*. With the values held
  in *t*, a closing group taken in *t* leaves the pointer on its own claimed
  set and every tile loses a cycle, and a first value read in *t* (*d* = *r* −
  3 for four packets) still counts as a claim and the early window is lost.
  The Specification, section Ingress, now says so for the fill pointer.
* The reader keeps one handed first bitmap word per set. Both sets can be FULL
  with their words waiting, for instance after a tail-marked tile (set 1 read
  in cycles 10 to 13, reader idle in 14, set 0 FULL from 14 and set 1 FULL
  from 15), and with one register the second hand-off overwrites the first.
* Tiles of four groups or more run at one group a cycle only when no tile is
  shorter than the tile before it. A tile of *N*\ :sub:`B` groups after one of
  *N*\ :sub:`A` > *N*\ :sub:`B` costs *N*\ :sub:`A` − *N*\ :sub:`B` cycles,
  because the next first group for set A needs *N*\ :sub:`A` − (*N*\ :sub:`B` − 4)
  reads or fewer left (found at five packets, with a tile of five followed by
  one of four).

The model also shows that the early rule's condition that the drain has
started follows from the claim, so the RTL may leave that term out. The
earlier findings still stand: ``act_ready`` does not wait for a set while
groups are dropped after a 512-group cut, a set turns EMPTY at its last read
address, and the set clock gate opens for every access on the set's macros.

Reference model
---------------

``model/mcast_ref.py`` turns a scenario into the flits that each core must
see. A scenario is a JSON file with a list of events:

* ``{"op": "mask", "set": 0, "value": "0x00ff"}`` writes ``MASK0``.
* ``{"op": "groups", "data": [...], "last": true}`` offers groups given as 32
  hex digits (the ``act_data`` value) or as 16 bytes. ``{"op": "groups",
  "count": 40, "density": 0.5, "seed": 3}`` makes random groups instead.
  ``act_last`` is on the final group unless ``last`` is false.
* ``{"op": "reset"}`` and ``{"op": "bist"}`` stand for a reset of the block
  and for a granted BIST run that has ended.

The flits are printed one per line as ``core epoch tag last bytes data``, with
``data`` the ``link_data`` value in hex (byte 0 in bits 7:0). ``--stimulus``
writes the same scenario as lines the testbench can read (``G last data``,
``M set mask``, ``R`` and ``B``), and ``--check FILE`` compares observed
flits in the same line format with the model.

The model follows the Specification for packets, flits, the 512-group cut
and tags. In addition it takes these positions:

* A mask write applies to every later tile of its set in list order. The
  bench must keep writes clear of the drain start of a set that is already
  stored.
* A reset drops the tile being filled, clears both masks and the tag, and
  returns the fill pointer to set 0. Flits are counted in epochs between
  resets. Every epoch but the last may end early at a flit boundary, since a
  reset drops whatever was not yet sent.
* A BIST run returns the fill pointer to set 0 and keeps the tag counter and
  the drop state.
* Backpressure and slow cores change when flits come, never which flits or
  their order.

The model also steps the set switch one cycle at a time, for back-to-back
tiles with ``act_valid`` high throughout: the ``act_ready`` register with
the claim and both take rules, the ingress register, compactor stage and
packer input with the hold, the set states, and the reader with the
tail-mark idle cycle. Tags and counts start at a tile's first packer write,
and cycle 0 of a drain is its first value read. The root is an input that
can stop the reader in chosen cycles, and ``CTRL.ENABLE`` a function of the
cycle. The root credits, and with them the backlog cycle after a stall, are
left out. ``--switch N`` prints the cycles of nine tiles of *N* groups
(``--nonzero`` and ``--tiles`` change the part).

``python3 model/mcast_ref.py --self-test`` runs 25 checks. Thirteen are
hand-worked cases of the flit streams. The others derive the rate table and
the rates of tail-ending tiles from the cycle model, the stop table, the
ENABLE window, the tags at the first write and the wait for unequal lengths,
and hold the testbench's closed form of a part's schedule to the cycle model
over 230 parts. It was seen to fail (12 passed, 1 failed) on a copy with a
wrong packet layout, 4 of 25 on a copy that takes the next tile's first
group with three reads left, and 2 of 25 on one without the tail-mark idle
cycle. None of these copies was kept.
