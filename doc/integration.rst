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
TAP holds random values and drives ``tdo`` and ``tdo_en`` unknown. The core
takes the TAP's selections only after it has seen ``trst_n`` low while out of
reset, that is at the first ``clk`` edge after the synchronized reset is
released (about 7 ``clk`` cycles after ``rst_n`` rises) or later. In mission
mode ``trst_n`` may simply be held low, which keeps the TAP in
Test-Logic-Reset and the core's test mode and BIST selection at 0.

Restart after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~

1. Keep ``clk`` and ``axi_phase`` running and hold ``rst_n`` low for at least
   2 ``clk`` cycles. At power-on, hold ``trst_n`` low too, until at least 10
   ``clk`` cycles after ``rst_n`` rises.
2. Release ``rst_n``. An AXI request may be held valid through the release.
   It is taken at the first ``axi_clk`` edge after the synchronized reset is
   released and completes at the next, 9 or 10 ``clk`` edges after the rise.
3. Read ``ID`` and ``CAPS``, and check that ``STATUS``, ``COUNT0``,
   ``COUNT1`` and ``ERROR`` read 0.
4. Write ``MASK0`` and ``MASK1``.
5. Restart the activation buffer at the first group of a layer tile. A group
   that was offered when the reset came is not part of any stored tile, and
   the rest of an interrupted input tile must not be offered, because the
   block would store it as a whole tile. The next tile stored has tag 0.
6. Set ``CTRL.ENABLE``. Each ``link_ready`` rises 16 cycles after the tile
   leaves reset, and the cores then return their credits.

After a later ``rst_n`` alone, ``trst_n`` must be pulsed low for at least 3
``clk`` cycles before a test selects scan mode or BIST. Until then a BIST
request through the TAP is ignored, not refused.

Restart after ``trst_n``
~~~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` alone does not touch traffic unless BIST was active. If it was, the
run ends, both sets are EMPTY and ``ERROR.CONTENTS_LOST`` is set. Software then
clears the bit, restarts the activation buffer at the first group of a layer
tile, and sets ``CTRL.ENABLE`` if it had cleared it.

The AXI fabric must not reset the block while a transfer is outstanding
unless it resets its own side as well, because that transfer gets no
response.

Activation buffer
-----------------

Ingress has 360 ps outside the block, because the activation buffer abuts
it. ``act_ready`` is a register output, and a group is taken at an edge where
``act_valid`` and ``act_ready`` are both high. When software clears
``CTRL.ENABLE``, ``act_ready`` falls one cycle after ENABLE first reads 0, and
a group taken in that cycle is stored as usual.

A layer tile holds at most 512 groups. A longer one is cut at 512 and the
rest, up to its ``act_last``, is taken and dropped with ``ERROR.OVERFLOW``
set.

Core links
----------

Each core link has 450 ps outside the block on its outputs and on
``link_credit``, for the NoC repeaters. The core must keep these rules.

1. ``link_ready`` is low while the tile is in reset and rises 16 cycles after
   the reset ends. Both links of a tile rise together.
2. On each rise of ``link_ready`` the core returns its buffer depth in
   ``link_credit`` pulses, one per cycle at most. A pulse counts only in a
   cycle in which ``link_ready`` is high.
3. After that it returns one pulse for each flit slot it frees.
4. A flit arrives only with ``link_valid``, and the block sends one only
   against a credit. The core must take each flit. ``link_data``,
   ``link_bytes``, ``link_last`` and ``link_tag`` are undefined until the first
   ``link_valid`` and are read only with it.
5. When ``link_ready`` falls, the core must discard the flits it holds and
   the credit pulses it has not yet sent, return no credit for them, and end
   any partial layer tile. It then waits for the next rise and starts again
   at rule 2.

The core's buffer depth must be at most 31 flits, because the block's credit
counter holds 31 and a pulse beyond it is lost with a ``LINK_ERR`` bit. A
``link_credit`` pulse lets a waiting flit onto ``link_data`` 3 cycles later,
so a core that returns each credit one cycle after it takes the flit needs a
buffer of at least 4 flits for one flit per cycle, plus one for each register
stage that the link adds in either direction. The round trip of the link, from
``link_ready`` at the block's port to the core and from a credit pulse at the
core back to the port, must be shorter than 16 cycles, so that the core has
stopped sending credits before ``link_ready`` rises again.

A core whose link stalls holds back each layer tile addressed to it, and with
it the other cores of that tile's mask and in the end the ingress.
``STALL[n]`` shows which core it was.

Floorplan and pins
------------------

The block is 611.28 um wide and 176.58 um tall (3.46:1, run top_port_buffers
in the top's run records). The required 5:1 is missed, because the six SRAMs
could not stand turned in one row (see the Specification, section Floorplan
and clocking). The pins are placed by edge.

====== =========================================================================
Edge   Pins
====== =========================================================================
North  ``link_*``, ``link_ready`` and ``link_credit`` of cores 2\ *k* and
       2\ *k*\ +1 above tile *k*, core 2\ *k* to the west
South  ``act_*``, ``s_axi_*``, ``axi_phase``, ``clk``, ``rst_n``
West   ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
====== =========================================================================

Every link port meets a BUFx2 (RVT) in a band of rows just inside the north
edge, straight under its pin, with at most 2.7 um of wire on either side (run
top_port_buffers). The block routes to M7 and keeps M8 and M9 for its supply
straps.

Power and bumps
---------------

The block is fed from a bump array of 50 um pitch, centred on its outline,
with VDD and VSS bumps alternating in a checkerboard. At 611.28 by 176.58 um
this is 13 by 4 sites. The bump coordinates are set by
``flow/mcast_top/bumps.tcl``, and the chip's bump map must match them. The
block's M8 and M9 straps connect to each bump, and sign-off feeds each rail at
its bumps with pad-sized feed points.

The block's own share of the static IR drop is 2.4% at peak load (0.5% in a
tile, 1.9% in the top), which is 3% at 1.25 times the peak load. The chip's
bump and package drop comes on top of that. At peak the six SRAMs draw about
11.6 mW (an estimate from the abstract SRAM model), and each tile 4.19 mW on
the workload (run tile-2-signoff).

Test
----

Scan has 48 chains, one per ``scan_in`` bit, shifted at 100 MHz with
``scan_en`` high. Chain *i* is a top segment of 102 or 103 flops, a lockup
latch, and chain *i* mod 6 of tile *i*/6 (750 flops with its own lockup
latches), 852 or 853 flops in all. Before shift, the tester resets the block,
resets the TAP as above, loads SCAN_MODE with 1 and waits 3 ``clk`` cycles. It
then stops ``tck`` and holds ``rst_n`` and ``trst_n`` high for shift and
at-speed capture.

Memory BIST is started with BIST_START and read with BIST_STATUS. It is refused
unless ``CTRL.ENABLE`` is clear, both sets are EMPTY and ``act_ready`` is low,
and it empties both sets when it ends. Done rises 2,564 ``clk`` cycles after
the run starts. The run ends when BIST_START is loaded with 0.

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register is 4 bits long, captures 0b0001 and is shifted LSB
first. A TAP reset selects IDCODE.

=========== ====== ============ ==================================================
Instruction Code   Data length  Use
=========== ====== ============ ==================================================
IDCODE      0x1    32           Reads 0x1AC70001
SCAN_MODE   0x8    1            1 sets test mode for scan, 0 clears it
BIST_START  0x9    1            1 requests a BIST run, 0 ends it
BIST_STATUS 0xA    8            Reads {refused, done, pass flags 5 to 0}, pass
                                flag 0 first
BYPASS      0xF    1            Also selected by every other code, 0x0 included
=========== ====== ============ ==================================================

Hand-off views
--------------

``make views`` writes the views of a level from its final routed database
(``6_final.odb`` in ``build/<area>/orfs/results/asap7/<level>/base``),
``make LEVEL=mcast_tile views`` into ``build/tile/views`` and
``make LEVEL=mcast_top views`` into ``build/top/views``. The tile's views have
been built from run tile-2. The top's have not been signed off.

=========================== ============================================== ==========================================
View                        File in the views folder                       Contents
=========================== ============================================== ==========================================
Abstract                    ``<level>.lef``                                Outline, pins, obstructions and supply
                                                                           pins
Timing models               ``<level>_SS.lib``, ``<level>_TT.lib``,        One corner per file, written without a
                            ``<level>_FF.lib``                             driving cell on the ports
Parasitics                  ``<level>_SS.spef``, ``<level>_TT.spef``,      Extracted for each corner
                            ``<level>_FF.spef``
Layout                      ``<level>.gds``                                Full layout, the tile merged into the top
Netlist                     ``<level>.v``                                  Final scan-stitched netlist
Constraints                 ``<level>.sdc``                                The flow's constraints of the level
Chain definitions           ``<level>_chains.tsv``                         One line per scan cell
=========================== ============================================== ==========================================

The constraints of each mode are in ``constraints/`` (``mcast_top_func.sdc``,
``_shift``, ``_capture`` and ``_bist``, and the tile's ``func``, ``shift`` and
``capture``). The views' SDC is a copy of the level's base file
(``constraints/<level>.sdc``). The top's leaves ``scan_en`` and test mode
free, and the tile's times ``func`` with ``scan_en`` held at 0.

The chain definition file has the columns ``chain``, ``position``,
``instance``, ``kind`` (``flop`` or ``lockup``), ``clock`` and
``output_inverted``. Position 0 is next to ``scan_in``. Every ``SDFH`` drives
the chain from ``QN``, so ``output_inverted`` gives the polarity at that cell
relative to ``scan_in``. The top's file lists the top segments only, and top
chain *i* goes on into chain *i* mod 6 of ``u_tile_``\ *i*/6 as listed in the
tile's file.
