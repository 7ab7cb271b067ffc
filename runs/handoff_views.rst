Hand-off views from the release-3 databases
===========================================

We wrote the hand-off views of both levels with ``make handoff`` from the
final databases of run release-3 (commit ec660ce), copied into our own build
folder, and read every view back once with the tool that integration would
use. The text views were then committed in ``views/`` with
``make views-commit``.

Writing the views
-----------------

``make handoff LEVEL=mcast_tile`` took 71 s and ``LEVEL=mcast_top`` 2 min 46 s
on four threads. Apart from the first line, the LEF, Liberty and netlist equal
those that release-3's ``make views`` wrote. Two faults showed up on the way
and were fixed before the first commit:

- The netlist written straight from the final database held the fill, decap
  and tap cells, which have no Liberty, so the chain tracer stopped on them.
  The hand-off netlist now leaves out every cell without a signal pin, as the
  flow's own final netlist does.
- Every writer stamps its name and version, and ``write_sdc`` the date, into
  the first lines. These lines are now dropped when the views are copied up
  from ``raw/``, the SPEF header fields are emptied, and the GDS library and
  structure dates are set to 1970-01-01.

Two more runs of both levels from the same databases gave byte-equal LEF,
Liberty and chain files, and the last one byte-equal SDC files too (the other
wrote the SDC once for each corner, below). The SPEF files differ from one corner to
the next in the last digits of a few values (``1.17094e-06`` against
``1.17099e-06``), which is one reason they are not committed.

The chain definitions trace every chain through the final netlist:

.. code-block:: text

   chain definitions: 6 chains of 750 to 750 flops, 29 lockup latches
   chain definitions: 48 chains of 854 to 855 flops, 282 lockup latches

Every flop captures on the rising edge of ``clk``, and every lockup latch
(``DLLx1``) is transparent while ``clk`` is low. Top chains of 855 flops leave
``scan_out`` inverted, and those of 854 do not.

Reading the views back
----------------------

``make handoff-readback`` runs both parts below. It took 2 min 47 s.

- KLayout read each GDS and found, for every pin of the level's LEF, a pin
  shape over each rectangle on the same metal and a label with the pin's name
  (tile: 489 pins, 513 rectangles on M5 and M6; top: 2,841 pins, 3,034
  rectangles on M4, M5 and M9). The outline in each GDS has the LEF's size.
- OpenROAD read the tile's abstract LEF and its SS or FF Liberty, with the
  kit's LEF and Liberty and the SRAMs' views, linked the top's hand-off netlist
  (all eight tiles bound to the tile's views), and timed it with the top's
  hand-off SPEF and the mode's hand-off SDC.

============ ====== =============== ================ =============== ===============
Mode         Corner Setup, sign-off Setup, read-back Hold, sign-off  Hold, read-back
============ ====== =============== ================ =============== ===============
func         SS     0.0             0.0              28.9            28.5
shift        SS     544.4           540.4            29.4            28.5
capture      SS     0.0             0.0              28.9            28.5
bist         SS     0.0             0.0              28.9            28.5
func         FF     152.5           158.7            10.0            10.8
shift        FF     735.4           733.9            6.9             10.9
capture      FF     152.5           158.7            10.0            10.8
bist         FF     152.5           158.7            10.0            10.8
============ ====== =============== ================ =============== ===============

Slacks are in ps, worst over the mode's clocks. The sign-off figures are those
of run release-3. Paths through the SRAMs rest on their typical view, so those
figures are estimates. No path fails, and every total negative slack is zero.

The read-back and sign-off agree within 1 ps at SS hold and within 6.2 ps
elsewhere. The gap that matters is the top's shift hold at FF, where the
read-back shows 10.9 ps against sign-off's 6.9 ps. Sign-off's worst path there runs from ``s_axi_wdata[11]`` to
``u_axi_regs.write_data[11]``, with the input delay taken from the clock pin of
``u_reader.ring[3][26]`` at 254.4 ps. The hand-off SDC names another reference
pin, chosen at SS. We wrote the SDC at FF as well and also sourced the
project's own mode constraints in the read-back session at FF. Both gave
10.9 ps again, so the gap comes from the inputs of the session (the hand-off
netlist and SPEF against sign-off's own), not from the written SDC. Its cause
was not traced further, and integration should keep sign-off's 6.9 ps as the
figure.

Self-tests
----------

``make selftest-chains-order`` swaps two neighbouring flops of tile chain 0 in
the chain list, and the tracer stops:

.. code-block:: text

   chain definitions: chain 0 position 10: the netlist reaches flop
   u_input.in_tag[0]$_DFF_P_, the chain list names flop u_input.in_bytes[18]$_DFF_P_

``make selftest-gds-pin`` moves the tile's ``clk`` pin 1 um east in a copy of
the LEF, and the pin check fails with ``clk: M5 (36.232 0.0 36.256 0.192) has
no pin shape over it in the GDS``.

Rebuilt check
-------------

After the views were committed, a fresh ``make handoff`` of both levels was
compared with them by ``signoff run signoff/mcast_tile.toml --only rebuilt``
and the same for ``mcast_top``. Both passed (tile 8 items, top 9 items: LEF,
three Liberty views, each mode's SDC and the chain definitions).

What was not read
-----------------

- The tile's netlist and SPEF were not read in a flat timing run of the top.
  ``make flat-timing`` reads the flow's copies of the same files.
- The top's own Liberty, LEF and netlist have no level above them here, so
  they were written and compared with the committed copies but not read into
  a chip-level run.
- The TT views were written and compared but not timed.
- The chain definitions were checked against the final netlist when written,
  but no ATPG tool read them. The scan shift bench reads the flow's chain list.
- The views come from the release-3 databases. The layouts that are being
  floorplanned again will need ``make handoff`` and ``make views-commit``
  once more.

Run v1.0
--------

``make handoff-readback`` on run v1.0's views, after the ECO stage:

- KLayout found every LEF pin with its shapes and label in each GDS: the tile
  67.23 x 67.23 um with 489 pins on M3, M5 and M6, the top 585.36 x 173.34 um
  with 2,841 pins on M4, M5 and M9;
- the top's hand-off netlist, SPEF and mode SDC, timed with the tile's LEF
  and Liberty, gave setup 0.0 ps at SS (lockup latches borrow) and 175.1 ps
  at FF, hold 36.3 ps at SS and 15.0 ps at FF in func, capture and bist, and
  in shift setup 620.1 ps at SS and hold 13.6 ps at FF. Sign-off of the top
  read hold 13.7 ps at FF.

The tile's netlist and SPEF were not read back in a flat run here. The flat
timing check of run v1.0 reads the same files and passed.
