Set hand-off rate of back-to-back tiles
=======================================

Back-to-back tiles of 64 groups ran at 97% of one packet a cycle and tiles of
16 groups at 91% in run release-2 (``FIGURE short_tile_rate_*`` of
``+test=short``). We traced the hand-off of a set cycle by cycle on the RTL of
5661dfa to find which cycles two ping-pong sets need and which the design
adds. The result is in the Specification, section "Sets and the hand-off
between packer and reader", under "Rate of back-to-back tiles". No RTL change
came out of it.

Cause
-----

The loss is in the round trip of a set, not at the packer alone. From one
tile's last write to the next tile's last write in the same set takes
2\ *N* + 4 cycles, where one group a cycle allows 2\ *N*. In steady state
every tile costs *N* + 2 cycles at the port, for any *N*, and ``act_ready`` is
low for 4 cycles at every other switch.

* One cycle is the bitmap read that the reader makes at the edge before the
  set's first value read.
* Three are idle edges between the set's last read and the next tile's first
  write. The first group of a tile is taken only in the cycle after the last
  read is issued (``drain_done`` into the registered ``act_ready``), and it
  reaches the macros four edges later.

Of the three usual additions at a set switch, two are not in the RTL. The
packer writes the closing tile's last value words and half-filled bitmap word
with the closing packet, and the next tile's first packet loads the write
registers in the next cycle, so there is no flush cycle. The set turns EMPTY
at its last read address (``drain_done`` at the read issue), not when the data
leaves. The third, ``act_ready`` waiting for the next set, is what costs the
three idle edges.

Why no change landed
--------------------

Once a tile's first group is taken, ``act_ready`` may fall inside the tile
only when ``CTRL.ENABLE`` is cleared (Interface note, ``act_ready``, and the
testbench fails "act_ready low in mid-tile" for any other cause). The
compactor has no hold, so the port must know at the edge that registers
``act_ready`` that the set will be free before the group's write. The root can stop the reader at any read when a core lacks a credit,
because the reader issues only while the skid buffer can take every read in
flight. The last read is therefore certain only when it is issued. Removing
the three edges needs one of these, and we took neither:

* A hold at the packer input, with ``act_ready`` falling after three groups
  of a tile while the set drains. This breaks the port rule and the bench.
* A promise from the reader three cycles ahead. With four skid entries and
  three reads in flight the reader can promise only one read. A promise from
  the root's credits (every core of both masks at four or more and the skid
  buffer empty) would bring the root's credit counters into ``act_ready``'s
  input cone, across the top.

The bitmap cycle could go if the reader issued the first value read with the
bitmap read and let the second packet read the same two words. The third
packet's read address would then come from a 32-bit population count of the
bitmap macro's output, longer than the reader's worst path now.

What was run
------------

The cycle table was read from a scratch simulation of the ingress, packer,
set control, reader and SRAM selection with the root always taking, outside
the repository and not kept. It gave *N* + 2 cycles a tile for 1, 2, 3, 4, 8,
16 and 64 groups, with every packet checked.

================================ ============ ==================================
Figure                           RTL 5661dfa  Command
================================ ============ ==================================
``short_tile_rate_64_pct``       97           ``make bench THREADS=2``
``short_tile_rate_16_pct``       91           ``make bench THREADS=2``
``drain_overhead_cycles``        8            ``make bench THREADS=2``
Bench runs                       10 of 10     ``make bench THREADS=2`` (7.5 min)
                                 pass
Top synthesis, cells             17,305       ``make top-synth THREADS=2``
                                 (5,104
                                 registers)
Top synthesis, worst slack       -122.0 ps,   ``make top-synth THREADS=2``
and total                        -6,026.5 ps
================================ ============ ==================================

The commands ran at commit df4e5cc. The synthesis ran against the provisional
tile, and its worst paths are the AXI port paths of the estimate (``s_axi_arvalid``
to ``read_ready``, -13.3 ps, and ``write_ready`` to ``s_axi_awready``,
-12.3 ps). The worst ``clk`` path shown, from the reset synchronizer to the
packer's ``packet_index``, has +3.8 ps.

With no RTL change there is no after column. The protocol models were not
rerun, because the set hand-off protocol did not change.

The sign-off bench and mutant checks of the top ran on the same commit
(``signoff run signoff/mcast_top.toml --only bench,mutants -j 2``, 9 min 48 s).
Both passed, at 96.7% of all mutants and 100% of control mutants killed, with
the known survivor 13 and no other:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 586 s
           note: survivor 13 (all): rtl/mcast_tile_input.sv:40: '!rst_n' stuck at 0, in the logic of u_tile_3.u_input.u_data_gate.enable

Open
----

* Back-to-back tiles stay at *N* / (*N* + 2) of one group a cycle, and no tile
  length reaches full rate. The item stays open.
* The testbench's planned tiles of 1, 2, 16 and 64 groups can take the
  steady-state figures of the Specification table (33.3%, 50.0%, 88.9%,
  97.0%). A window of a few tiles reads higher, as the short run shows.
