Surviving mutants of release-2
==============================

Sign-off's mutant check of run release-2 passed its bars at both levels but
listed three mutants that no bench run caught. We took each against the
specification and asked what it changes at the ports of its level. One is
now caught by a new check in ``+test=short``. The other two change nothing
that the specification lets a port show, so they stay listed as known
survivors, with no check made up for them.

======== ========= ======================================== =====================================
Survivor Draw       Change                                   Outcome
======== ========= ======================================== =====================================
92       control   ``take`` of ``g_port[1]``'s aligner      caught by ``+test=short``
                   waits for a link credit for every packet
94       control   bit 3 of the tile's ``ready_count``      no port change after any reset
                   inverted at the flop output
13       all       ``u_tile_3`` input data gate loses its   only ``link_*`` data while
                   reset term                               ``link_valid`` is low changes
======== ========= ======================================== =====================================

Each mutant was also made by hand as a copy of its one RTL file under
``build/``, changed in the drawn instance only (the copy compares its own
instance name at elaboration), and run through all ten bench runs:

.. code-block:: sh

   make bench TB_REPLACE=build/mutant_92/mcast_tile_aligner.sv TB_BUILD=build/mutant_92/tb

The copies are not committed.

Survivor 92: the aligner's take
-------------------------------

The aligner takes the head packet when it holds a credit or when the packet
completes no flit. The mutant drops the second term, so core 1's aligner
waits for a credit before every packet. Flits do not change, because a flit
still needs its credit either way. What changes is when packets leave the
FIFO. At the tile ``pkt_free[1]`` comes later while core 1 has no credit, and
at the top the root runs out of credits for core 1 sooner, so fewer packets
reach the other cores of the group while core 1 holds.

The specification's slow-core paragraph said that an aligner with no credit
stops taking packets, which read alone fits the mutant too. The rule behind
the check comes from the credit rule for flits and from the interface's
``pkt_free`` relation, and the Link credits section now states it: a packet
that completes no flit is taken without a credit, and the first packet that
would complete one waits.

The new check is the last part of ``test_short`` in ``tb/mcast_tb.sv``:

- Both masks are 0x0003. Core 1 holds its flits and spends its 12 credits on
  a dense tile of 12 groups.
- A tile of 40 all-zero groups follows, each a two-byte packet. Core 1's
  aligner takes eight (16 bytes) and stops at the ninth. Its FIFO then fills,
  so the root issues ``FIFO_DEPTH`` + 8 = 20 packets and waits.
- 60 cycles after the set starts to drain, ``ISSUED`` must have risen by 20
  and core 0 must have 2 new flits (40 bytes). Core 1 is then released and
  the whole tile is checked at both cores.

On the mutated copy the run fails, and sign-off's mutant run fails the same
way::

    ERROR cycle 1824: core 1 without link credits: root issued 12 two-byte packets, expected 20
    ERROR cycle 1824: core 0 got 1 flits while core 1 had no link credit, expected 2
    BENCH FAIL 2 errors in test short

Survivor 94: the ready counter
------------------------------

``ready_count`` counts from 0 after the tile's reset, and ``ready`` (both
``link_ready`` outputs) is set at the edge where the count reads 15, so
``link_ready`` is high from cycle 16. The counter then holds and nothing reads
it again. With bit 3 inverted at the flop output the logic reads 8 right after
reset, and the count runs through this sequence, cycle 0 being the first
cycle out of reset:

===== == == == == == == == == == == == == == == == ==
Cycle 0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
Read  8  1  10 3  12 5  14 7  0  9  2  11 4  13 6  15
===== == == == == == == == == == == == == == == == ==

It reads 15 for the first time in cycle 15, as the true counter does, so
``link_ready`` still rises in cycle 16. A reset in mid-count clears the flop
to 0 and starts the same sequence again. From a start of zeros with no reset
the sequence is the same too. The only difference is the value of
``ready_count`` itself, which reaches no port.

We traced ``ready_count`` into its own increment and the compare with 15,
``ready`` into ``link_ready`` of both ports and into each link sender's
``credit_in``, and found no other reader. The bench already checks the rise
at exactly 22 cycles after ``rst_n`` rises, after every reset of every run
(four in ``+test=reset``). The mutated copy passed all ten runs. A check
would have to see the counter's value, or start the tile from a state that
no reset leaves, which the specification does not allow.

Survivor 13: the input data gate in reset
-----------------------------------------

The input data gate of tile 3 clocks ``in_last``, ``in_count``, ``in_bytes``
and ``in_tag``, which are not reset. The mutant keeps it shut in reset, so
these fields keep their old values through a reset instead of loading the
bus. Their readers are the FIFO's input and empty head, the aligner's residue
register and the flit register. We traced each:

- ``in_valid`` is reset, so in reset and until the next packet the FIFO is
  empty, ``head_valid`` is low and the aligner takes nothing.
- FIFO entries written in reset are never read, since the FIFO is empty and
  each entry is written again before it is read.
- The residue is masked by ``fill``, which is reset to 0, and is loaded again
  at the first take.
- The flit register's own gate is open in reset, so it loads from the fields
  in reset. ``link_data``, ``link_bytes``, ``link_last`` and ``link_tag`` of
  cores 6 and 7 therefore differ while ``link_valid`` is low, until the first
  flit.
- Out of reset the gate opens on ``pkt_valid`` and a ``pkt_mask`` bit, the
  same condition that sets ``in_valid``, so the fields load at the edge at
  which their valid rises.

The specification lets these data outputs hold any value while
``link_valid`` is low, so no legal check can see the mutant. The term only
matters for flops with a synchronous reset, and this gate has none behind it.
At power-up the fields are unknown in both cases, because the tree's data
registers are not reset either, so the four-state reset simulation sees no
difference in a control output. The mutated copy passed all ten runs. A check
would have to read ``link_data`` of core 6 or 7 in a cycle without
``link_valid``.

Runs
----

``make bench`` on commit f16cbc1 passes all ten runs in 1.7 s. The short run
now checks 11,266 flits (11,232 before). Sign-off with
``--only bench,mutants -j 4`` ran at both levels side by side from commit
6238060, whose RTL and bench are those of f16cbc1, with output in
``build/so_mut_tile`` (bench 86 s, mutants 123 s) and ``build/so_mut_top``
(bench 48 s, mutants 315 s):

============================ ====================== ======================
Mutant check                 Release-2              Commit 6238060
============================ ====================== ======================
mcast_tile, all              100%                   100% (30 of 30)
mcast_tile, control          90%                    95% (19 of 20)
mcast_top, all               96.7%                  96.7% (29 of 30)
mcast_top, control           100%                   100% (20 of 20)
Survivors                    92, 94, 13             94, 13
============================ ====================== ======================

Both runs end in ``SIGNOFF PARTIAL`` with ``bench`` and ``mutants`` passed::

    note: survivor 94 (control): rtl/mcast_tile.sv:65: ready_count[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
    note: survivor 13 (all): rtl/mcast_tile_input.sv:40: '!rst_n' stuck at 0, in the logic of u_tile_3.u_input.u_data_gate.enable

Not run: coverage, the gate-level runs and the four-state bench runs. The
new part of the short run adds stimulus only, so it cannot lower coverage,
but that was not measured. The run table in the specification's
Verification section still gives the counts of an older commit.

Survivors of the set switch
---------------------------

Sign-off with ``--only bench,coverage,mutants -j 3`` on the RTL of eb1fb59
and the bench of fad2fa5 passed at both levels (output in
``build/so_eb1fb59`` and ``build/so_tile_eb1fb59``, 8 min and 3 min):

============================ ==========================
Check                        Commit fad2fa5, RTL eb1fb59
============================ ==========================
mcast_top, lines, branches   100%, 100%
mcast_top, all               96.7% (29 of 30)
mcast_top, control           95% (19 of 20)
mcast_tile, lines, branches  100%, 100%
mcast_tile, all              100% (30 of 30)
mcast_tile, control          95% (19 of 20)
Survivors                    13, 102 (top), 94 (tile)
============================ ==========================

Survivors 13 and 94 are the two above. Survivor 102 is new::

    note: survivor 102 (control): rtl/mcast_reader.sv:303: u_reader.queue_front_valid stuck at 1 in 'end else if (second_pending) begin', in the logic of u_reader.head_valid

The mutant holds the reader's head valid while a set drains and packet 1 of
the handed word has issued, whether or not the bitmap queue holds the next
entry. We found no input that empties the queue in that case. Word 1 is
fetched with the first value read and reaches the queue two cycles later,
in the cycle of packet 2's read, and the queue bypasses an arriving word to
the issue logic. From then on the fetch reads a word, two entries, in every
cycle that the queue has room for it, while the reader issues at most one
entry a cycle. Only BIST stops the fetch, and BIST is never active while a
set drains. The mutant therefore changes no port, and it stays listed with
no check made up for it. The proof that would replace it did not finish in
sign-off's time. Section Proof of survivor 102 below proves the argument with
the project's own formal check.

Proof of survivor 102
---------------------

The mutant forces the reader's ``head_valid`` to 1 in the branch taken while
a set drains and packet 1 of the handed word has issued (``draining`` and not
``second_pending``). ``head_valid`` has one reader, the issue term, whose
other factors are then ``pipe_room``, ``!bist_active`` and ``!switch_idle``.
We proved this property of ``rtl/mcast_reader.sv`` as it stands:

.. code-block:: text

   draining && !second_pending && pipe_room && !bist_active && !switch_idle
     -> queue_front_valid

in every state reached after a reset. Where it holds, the mutant's issue
equals the reader's in every reachable state, so both take the same next
state and drive the same outputs, and from one reset on they never part.
The mutant therefore changes no output of the reader, and so none of the
top, whose only link to ``u_reader`` is its ports. A second proof checks
this step by machine: a miter of the reader and a mutated copy, behind one
set control and from a start of zeros, assumes the property and shows that
all 202 output bits stay equal.

The check is ``make prove-reader`` (``formal/``, SymbiYosys with Yosys,
ABC and Yices). The harness holds the reader and the set control as RTL,
because the set control makes the drain pointer and the packet counts that
the reader uses. Everything else is a free input in every cycle: the
packer's stored, first, set and close signals (``fill_done`` is a stored
packet with close, as in the packer), the first word, closing index and tail
mark, ``ctrl_enable``, both masks, the backlog, ``bist_active``,
``bist_end``, ``packet_taken`` and the read data of all six macros. The
read data need no model, since no valid bit depends on them. The RTL's
concurrent assertions are left out, because the proof flow's SystemVerilog
reader does not take them.

Two assumptions remain:

=============================== ========================================= ==============================
Assumption                      Source                                    Without it
=============================== ========================================= ==============================
``rst_n`` is low in the first   Integration notes, section Resets (the    fails in step 1 from an
cycle                           chip asserts ``rst_n`` with its           arbitrary start (run by hand
                                power-on reset)                           on the first harness)
A packet is stored only into a  The set control's assertion               fails in step 5
FILLING set, or into an EMPTY   ``write_into_filling``, and the           (``free_writes``)
set as a tile's first packet    specification, section Sets and the
                                hand-off between packer and reader
=============================== ========================================= ==============================

Neither BIST nor the packer's closing index is constrained. BIST in any
cycle stops the issue along with the fetch, and a closing index that
disagrees with the set count only lets the fetch run on. The fetch stops
only after it queues an entry marked last. We also dropped the set
control's second rule (no fill and drain of one set in one cycle), and the
proof still passed, so the write rule alone carries it. The write rule is an
assertion of the set control. It is not proven here, and the mutant shows
at the reader's ports wherever it can be broken.

Results of ``make prove-reader`` on commit b98d26f (1 min 35 s in all):

======================= ========================== ===============================
Run                     Engine                     Result
======================= ========================== ===============================
``prove``               ABC's PDR                  proved in 78 s (37 and 62 s in
                                                   earlier runs of the same check)
``cover``               Yices, depth 30            both covers reached, a bypass
                                                   in a 6-packet tile (step 9)
                                                   and a queued head in set 1
                                                   (step 8)
``free_writes``         Yices, BMC to 20           fails in step 5, as it must
``room_fault``          Yices, BMC to 20           fails in step 10, as it must
``survivor_102``        ABC's ``scorr -c``, then   all outputs equal, 4 s
                        ``dprove``
``wrong_branch``        the same                   outputs part in frame 1, as
                                                   they must, 6 s
mutant ``free_writes``  Yices, BMC to 20           outputs part in step 5, as
                                                   they must
======================= ========================== ===============================

``wrong_branch`` is the miter of a copy that holds the head valid at 1
before a drain starts, where the handed word decides it. It shows that an
equal verdict comes from the proof and not from the flow.

The covers and the fault runs also take the closing index from the set
count, as the packer gives it, so that their traces are tiles that the top
can store. The fault runs keep BIST off for short traces.

``free_writes`` drops the write rule. Its trace stores a third packet into
set 0 in the cycle in which the set starts to drain as a pair:

==== ===================================================================
Step Event
==== ===================================================================
2    set 0 closes with two packets (closing index 1) and turns FULL
3    the drain starts with packet 0, and no fetch starts, because the
     handed word holds both packets; a third packet is stored into set 0
     with close (closing index 2), which clears the handed pair flag
4    packet 1 issues, no longer marked last
5    the head is wanted, but the queue is empty and no word is in flight
==== ===================================================================

``room_fault`` runs on a copy of the reader under ``build/`` in which the
fetch reads only while the queue holds at most one entry and no word is in
flight (``QUEUE_DEPTH - 2`` changed to ``QUEUE_DEPTH - 7``):

==== ===================================================================
Step Event
==== ===================================================================
5    set 0 closes with five packets
6    the drain starts with packet 0 and fetches word 1
7    packet 1 issues from the handed word, and the fetch waits
8    word 1 arrives, packet 2 issues by the bypass and packet 3 is queued
9    packet 3 issues, and word 2 is fetched
10   the head is wanted, but word 2 is a cycle away from the queue
==== ===================================================================

Runs that did not decide, and are not part of the target:

- k-induction with Yices to depth 20, on the first harness, passed the base
  case but failed the step, as no strengthening lemmas were written, so the
  property rests on PDR.
- PDR on the miter without the proved property as an assumption ran
  17 min without an answer and was stopped. ABC's ``dprove`` on that miter
  ends undecided after 71 s. The miter is closed only with the property
  assumed, which is sound because its reader and set control are those of
  the property's harness under the same assumptions.

The mutant is equivalent in the top given the set control's write rule, so
no bench test can kill it, and it stays listed as a survivor. Sign-off's own
proof did not decide it in its time. A proof on the reader alone with free
inputs cannot succeed, because without the write rule the mutant does reach
the reader's outputs (mutant ``free_writes``).
