Integration notes
=================

The broadcaster is delivered as one hard block, ``mcast_top``, with its eight
``mcast_tile`` instances inside. These notes give what the chip must provide
around it. The ports and registers are in the Interface note and the
behaviour in the Specification.

Clocks and ``axi_phase``
------------------------

``clk`` is the core clock (1.1 GHz in function, 100 MHz in scan shift). The
block makes its AXI clock itself by gating ``clk`` with ``axi_phase``, and it
has no AXI clock input.

* ``axi_phase`` must come from the clock controller's 550 MHz divider. It is
  high in the core cycle that ends with a rising edge of the fabric clock and
  low in the other. The block's ``axi_clk`` edges are then the fabric's.
* It must be driven from a ``clk`` register and takes the general port budget,
  at most 30% of the period (273 ps) outside the block, in every mode.
* It must toggle whenever ``clk`` runs, reset included, because the AXI flops
  take their synchronous reset from ``axi_clk`` edges. It must also toggle in
  at-speed capture, where ``axi_clk`` runs at 550 MHz. In shift it does not
  matter, since ``scan_en`` holds all gates open.
* The ``s_axi_*`` ports are timed against ``axi_clk`` with 820 ps outside the
  block.

``tck`` is asynchronous to ``clk`` and runs at up to 50 MHz.

Resets
------

``rst_n`` is asynchronous, active low, and released through the block's own
synchronizer. It must be held low for at least 2 ``clk`` cycles with ``clk``
and ``axi_phase`` running, and the block leaves reset 6 ``clk`` cycles after
it rises.

``trst_n`` must be asserted with the chip's power-on reset, because an unreset
TAP holds random values. The core sees the TAP only after the block has seen
``trst_n`` low while out of reset. Therefore ``trst_n`` must be released at least 10
``clk`` cycles after ``rst_n``, or pulsed again for at least 3 ``clk`` cycles
once the block is out of reset, before a test selects scan mode or BIST. After
any later ``rst_n`` the same pulse is needed again. In mission mode
``trst_n`` may simply be held low, which keeps the TAP in Test-Logic-Reset
and the core's test mode and BIST selection at 0.

The AXI fabric must not reset the block while a transfer is outstanding
unless it resets its own side as well, because that transfer gets no
response.

Activation buffer
-----------------

Ingress has 360 ps outside the block, because the activation buffer abuts
it. ``act_ready`` is a register output, and a group is taken at an edge where
``act_valid`` and ``act_ready`` are both high.

After any ``rst_n`` the activation buffer must restart at the first group of a
layer tile. A group that was offered when the reset came is not part of any
stored tile, and the rest of an interrupted input tile must not be offered,
because the block would store it as a whole tile. Software does this before
it sets ``CTRL.ENABLE``, which is 0 after reset. The full restart sequence is
given in the Specification, section Resets.

A layer tile holds at most 512 groups. A longer one is cut at 512 and the
rest, up to its ``act_last``, is dropped with ``ERROR.OVERFLOW`` set.

Core links
----------

Each core link has 450 ps outside the block on its outputs and on
``link_credit``, for the NoC repeaters. The link protocol is as follows.

1. ``link_ready`` is low while the tile is in reset and rises 16 cycles after
   the reset ends.
2. On each rise of ``link_ready`` the core returns its buffer depth in
   ``link_credit`` pulses, one per cycle at most.
3. After that it returns one pulse for each flit slot it frees.
4. A flit arrives only with ``link_valid``, and the block sends one only
   against a credit. The core must take each flit.
5. When ``link_ready`` falls, the core must discard the flits it holds and
   the credit pulses it has not yet sent, return no credit for them, and end
   any partial layer tile. It then waits for the next rise and starts again
   at step 2.

The core's buffer depth must be at most 31 flits, because the block's credit
counter saturates at 31 and a pulse beyond it is lost with a ``LINK_ERR`` bit.
For one flit per cycle the depth must also cover the credit loop, which is the
core's own time from taking a flit to returning its credit, plus the link's
stages in both directions, plus 3 cycles in the block (credit input register,
counter and flit register). The round trip of the link, from ``link_ready``
at the block's port to the core and from a credit pulse at the core back to
the port, must be shorter than 16 cycles, so that the core has stopped
sending credits before ``link_ready`` rises again.

A core whose link stalls holds back each layer tile addressed to it, and with
it the other cores of that tile's mask and in the end the ingress.
``STALL[n]`` shows which core it was.

Floorplan and pins
------------------

The block is about 630 um wide and 126 um tall (5:1) if the SRAM row can stand
turned, and about 630 by 170 um (3.7:1) otherwise. The outline is recorded
with the top's floorplan run. The pins are placed by edge.

====== =========================================================================
Edge   Pins
====== =========================================================================
North  ``link_*``, ``link_ready`` and ``link_credit`` of cores 2\ *k* and
       2\ *k*\ +1 above tile *k*, core 2\ *k* to the west
South  ``act_*``, ``s_axi_*``, ``axi_phase``, ``clk``, ``rst_n``
West   ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
====== =========================================================================

The block routes to M7 and keeps M8 and M9 for its supply straps.

Power and bumps
---------------

The block is fed from a bump array of 50 um pitch over its whole outline,
with VDD and VSS bumps alternating in a checkerboard. At 630 by 126 um this is
about 13 by 3 sites. The exact bump coordinates are set by the top's
floorplan script and recorded with its run, and the chip's bump map must
match them. The block's M8 and M9 straps connect to each bump, and
sign-off feeds each rail at its bumps with pad-sized feed points.

The block's own share of the static IR drop is 2.4% at peak load (0.5% in a
tile, 1.9% in the top), which is 3% at 1.25 times the peak load. The chip's
bump and package drop comes on top of that. At peak the six SRAMs draw about
11.6 mW (an estimate from the abstract SRAM model).

Test
----

Scan has one chain per ``scan_in`` bit, shifted at 100 MHz with ``scan_en``
high. Before shift, the tester resets the block, pulses ``trst_n`` as above,
loads SCAN_MODE with 1 through the TAP and waits 3 ``clk`` cycles. It then
stops ``tck`` and holds ``rst_n`` and ``trst_n`` high for shift and
at-speed capture. Memory BIST is started with BIST_START and read with
BIST_STATUS. It is refused unless ``CTRL.ENABLE`` is clear and both sets are
EMPTY, and it empties both sets when it ends.

Hand-off views
--------------

The Makefile builds each view below from a clean checkout, for the tile and
for the top, from the last routed database of each level. No view has been
built yet.

======================== ======================================================
View                     Contents
======================== ======================================================
GDS                      Full layout of each level, the tile merged into the
                         top
LEF                      Abstract of each level with pins, obstructions and
                         supply pins
Liberty                  Timing model of each level at the slow and fast
                         corners, one corner per file
Netlist                  Final scan-stitched Verilog netlist of each level
SPEF                     Extracted parasitics of each level at each corner
SDC                      Constraints of each mode (``func``, ``shift``,
                         ``capture``, ``bist``, the tile without ``bist``)
Chain definitions        For each chain its ``scan_in`` and ``scan_out`` pins,
                         length, flop order and lockup latches
TAP instruction list     Instruction codes, data register lengths and the
                         IDCODE value, as in the Interface note
======================== ======================================================

The Liberty views are written from an SDC without a driving cell on the
clock port, one corner per session, because a driving cell there would be
counted into each arc. Until both levels sign off, the views come from the
best routed database and the README says that the block is not signed off.
