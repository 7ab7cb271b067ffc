Protocol models
===============

We check the two protocols of the broadcaster in Murphi before and beside
the RTL. The flow-control model follows packets from the root through one
tile to two cores, with root credits, link credits and ``link_ready``. The set
pipeline model steps the hand-off of a set between packer and reader one
clock cycle at a time. Both run at the smallest sizes at which requests
collide. A Python reference model gives the flit stream that each core must
see, for the testbench.

``make model`` runs the reference model's self-test, both Murphi models, one
variant per plan rule (which must fail) and the other value of each open
choice (which must pass). It runs outside CI and installs Debian's ``rumur``
if it is missing. The generated C is compiled with ``-O2 -mcx16`` and run on
``THREADS`` threads (4 by default), with a limit of five minutes per model.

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

One rule is one clock cycle. The inputs of each cycle are a group offered
(with ``act_last``), a root blocked by missing credits, the value
``CTRL.ENABLE`` takes and the synchronized BIST selection. The model holds
the ``act_ready`` register, an ingress register, the packer's write stage,
both sets (state, count and two packet slots), the reader's address register,
the SRAM output, the read data register, the 4-entry skid buffer, the root
register and the bitmap prefetch. A read takes its macro edge at the end of
the cycle after its address is registered, as in the Specification, section
Pipeline and latency.

Sets hold 2 packets. A tile is closed by ``act_last`` or by its second group,
and the groups after a cut are dropped up to the next ``act_last``. Tags run
modulo 8.

What it checks
~~~~~~~~~~~~~~

* The skid buffer plus the reads in flight never exceed 4 entries, and a push
  into a full skid buffer is an error.
* One set drains at a time.
* No set is read while it is FILLING, no macro is accessed while its set clock
  gate is closed, no set is read and written in one cycle, and nothing
  functional reads or writes a macro while BIST is active.
* No word is read that was not written since the set last filled.
* A tile's first group goes to an EMPTY set and its later groups to the set
  that it fills.
* Packets reach the root once each, in order, with the tag and index they were
  stored with.
* From every reachable state, a state with both sets EMPTY and the pipeline
  empty can still be reached.

The run also reports cover points, which were all reached: a full skid buffer,
a drain that follows the previous one without a bubble, BIST running, and
groups dropped while both sets are held.

What we decided
~~~~~~~~~~~~~~~

* A packet is one SRAM slot. The three macros of a set count as one, so any
  read and write of one set in the same cycle is a collision. This is stricter
  than the macros.
* The packer writes two cycles after the group is taken. The Interface note
  (rule R14) allows up to 8 cycles to FULL, so the model's margins on the
  write side are the smaller ones.
* A set is DRAINING from its first read address and EMPTY from its last read
  address, as the reader is built. The next set's first address follows in
  the next cycle when its bitmap was prefetched, so a drain follows without a
  bubble.
* The prefetch reads the next set's bitmap as soon as that set is FULL, once
  per drain.
* ``act_ready`` is registered from the values that ENABLE, ``bist_active``, the
  set states, the fill pointer and the drop state take at the same edge. While
  groups are dropped it does not wait for a set.
* A BIST request is judged on the values held before the edge (rule R7). The
  end of BIST empties both sets and returns both pointers to set 0, and leaves
  the drop state as it was.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Packet contents, the reader's byte offset and 32-byte window, and bitmaps
  two to a word.
* Masks, zero-mask sets and the counters.
* The tree, the tiles and resets.
* The BIST march itself. Only its ownership of the macros is checked.
* AXI timing. ENABLE may change in any cycle.

Results
-------

The figures below come from one ``make model`` run on 4 threads. Run times
vary by about 10% between runs.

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
     - 85 s
   * - Set pipeline model
     - 288,384
     - 6,921,216
     - 28 s
   * - Set pipeline, fill pointer toggles at FULL (``POINTER_AT_CLOSE``
       false)
     - 214,400
     - 5,145,600
     - 19 s
   * - Set pipeline, set turns EMPTY after its last macro edge
       (``RELEASE_AT_ADDRESS`` false)
     - 231,680
     - 5,560,320
     - 20 s

Both models and both choice runs end with no error found. Each variant below
fails in under two seconds. Its state count at the failure changes from run to
run with the threads, and stayed below 30,000.

Two choices pass either way. The fill pointer may toggle with the closing
group or when the set turns FULL, because a tile's first group waits for an
EMPTY set in both cases. A set may turn EMPTY at its last read address or
after that read's macro edge, because the first write after the release comes
at least two cycles later and a BIST request is judged on the held state.

Counterexamples and bench cases
-------------------------------

Each rule of the plan that the models needed is a constant in the model. With
the constant set false, the model gives the counterexample below, and
``make model`` checks that it still does. Each counterexample is a bench case
for the RTL.

======================== ========================================= ===========================================
Rule dropped             Failure                                   Model
======================== ========================================= ===========================================
``CORE_DROPS_CREDITS``   No flit without a credit                  Flow control
``READY_WAITS``          No flit without a credit                  Flow control
``TREE_VALID_RESET``     Root credits cover the FIFO               Flow control
``READ_AHEAD_LIMIT``     Skid buffer overflow                      Set pipeline
``FULL_AFTER_WRITE``     Read and write of one set in one cycle    Set pipeline
``READY_FROM_NEXT``      Write to a set the packer does not own    Set pipeline
``GATE_FOLLOWS_ACCESS``  Read with the set clock gate closed       Set pipeline
``START_NEEDS_EMPTY``    Tile started in a set that is not EMPTY   Set pipeline
======================== ========================================= ===========================================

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

FULL before the last write (``FULL_AFTER_WRITE``)
  A one-group tile enters an idle block. If the set turns FULL when its
  closing group is taken, the bitmap prefetch reads the set in the cycle in
  which the tile's only write lands.

  *Bench case.* Offer one-group tiles (``act_last`` on the first group) to an
  idle, enabled block, and check the reference stream and the per-macro
  assertion of rule R6.

``act_ready`` from held values (``READY_FROM_NEXT``)
  ENABLE is written to 1 and then to 0 in the next cycle. In the first cycle
  in which ENABLE reads 0, ``act_ready`` is still high, a group is taken, and
  a BIST request is granted at the same edge because both sets still read
  EMPTY. The group is then written during BIST or into a set that the end of
  BIST has emptied.

  *Bench case (rule R21).* Hold ``act_valid`` high, clear ENABLE, and move the
  BIST_START Update-DR over several ``tck`` phases so that the synchronized
  request meets the first cycle in which ENABLE reads 0. A group taken in that
  cycle must be stored and delivered, ``act_ready`` must be low from the next
  cycle and whenever BIST starts, and no macro may be written while
  ``bist_active`` is high. The bench has no such case yet.

Set gate from the state (``GATE_FOLLOWS_ACCESS``)
  A set turns EMPTY at its last read address, so that read's macro edge falls
  in the first cycle in which the set reads EMPTY. A gate enabled only by the
  set's state (FILLING, DRAINING, prefetch or BIST) is closed at that edge,
  and the last packet of every set is lost or repeated. A gate that opens for
  every access on the set's macro pins has no such case.

  *Bench case.* Check the last packet of every tile against the reference
  model, with an assertion that no macro enable is high in a cycle in which
  its set clock is gated.

Short tiles back to back (``START_NEEDS_EMPTY``)
  Two one-group tiles, A into set 0 and B into set 1, are taken in
  consecutive cycles, and the first group of tile C follows at once. A's
  write has not landed, so set 0 still reads FILLING. A rule that holds
  ``act_ready`` low only while the next set is FULL or DRAINING takes C into
  set 0 behind A's tail.

  *Bench case.* Offer at least three back-to-back tiles of one and two groups
  with ``act_valid`` high in every cycle. The stream must match the reference
  model, and ``act_ready`` must stay low until the set that the next tile
  goes to reads EMPTY.

Findings for the specification
------------------------------

The models found five gaps in the first documents, and the Specification and
the Interface note now state each as the RTL builds it.

* A tile's first group must wait until its set is EMPTY, not only until it is
  no longer FULL or DRAINING (``START_NEEDS_EMPTY``). A set still FILLING with
  the tail of the tile before last counts as not EMPTY.
* ``act_ready`` does not wait for a set while groups are dropped after the
  512-group cut. The Interface note (Ingress) now says so.
* Both documents turn a set EMPTY at its last read address, as the model does.
* The set clock gate opens for every access on the set's macro pins, not only
  in states, or the last read of a set finds it closed.
* A group taken in the first cycle in which ENABLE reads 0 must not meet a
  BIST grant (``READY_FROM_NEXT``). The model closes this by registering
  ``act_ready`` from the values taken at the same edge. The RTL keeps
  ``act_ready`` one cycle later, stores that group, and grants BIST only while
  ``act_ready`` is low (rule R21). This second form is not modelled.

The RTL also turns a set FULL one edge before its last macro write, where the
model turns it FULL at the write (``FULL_AFTER_WRITE``). The reader's first
read of the set still reaches the macros after that write, but the earlier
FULL is not modelled either.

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

``python3 model/mcast_ref.py --self-test`` runs 13 checks of hand-worked
cases. It was seen to fail (12 passed, 1 failed) on a copy with a wrong
packet layout, which was not kept.
