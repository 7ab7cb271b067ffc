Top outline with the 67.23 um tile
==================================

With the tile at 58% (67.23 um square, run tile_58), the top narrows from
611.28 to 585.36 um. Two variants of the top were placed against the tile's
final views, both with the same synthesized netlist and at three threads:

- top_outline_a keeps the writer band of 6.48 um under the SRAMs
  (585.36 x 173.34 um, 101,466 um²);
- top_outline_b drops the writer band, so that the writer sits in the value
  and centre channels, and puts the south pins at 0.144 um so that they all
  open into the centre channel. The stacked bitmaps then set the column
  (86.16 um), and the outline is 585.36 x 169.02 um.

Timing after placement, func mode at SS with ideal clocks
(``make top-paths STAGE=3_place MODE=func PATH_COUNT=400``). The scan_out
ports are left out of the count, since their paths run from the tiles' clock
pins before the top has a tree:

========================== ============== ==============
Figure                     top_outline_a  top_outline_b
========================== ============== ==============
Failing endpoints          20             38
Worst slack, ps            -241.3         -225.2
Worst path                 packer to      packer to
                           set 0 value 0  set 0 value 0
Longest failing path, um   564            703
Other failing paths        lockup latches packer, AXI
                           into tiles,    registers,
                           scan_in ports  lockups, scan_in
========================== ============== ==============

Without its band the writer spreads along the channels, and the packer's
and the AXI registers' paths stretch. We keep the writer band. The tree band
lies under tiles 2 to 5, which stand over the SRAM column, so it was not
tried beside it (see the specification, section Floorplan and clocking).
Variant A went on to routing in the main build.

Tile clock arrival and flat hold (run top_58)
---------------------------------------------

The first route of the narrower top (variant A) passed sign-off's own timing,
but two project checks failed on it (``make checks-fig``):

- the tile flops arrived 37 to 68 ps ahead of the mean of the top's flops at
  SS, against the allowance of 45.5 ps (``make clock-report``);
- flat timing missed hold by 6.44 ps at SS and 1.88 ps at FF, from
  ``scan_in[0]`` to the first flop of chain 0 (``u_axi_regs.s_axi_rdata[28]``,
  on the later ``axi_clk`` branch), and by 0.02 ps at FF into
  ``u_ingress.group_data[91]``.

Each tile clock pin moves one level up its branch after the tree is built. In
this tree one level was worth more than before, so the tiles came out early,
and the flat check's port reference, the mean over every flop of the design,
moved early with them. A BUFx4 under each tile clock pin (about 35 ps at SS)
now stands between the branch and the pin.

============================== =============== ===============
Figure (SS unless named)       one level up    with the buffer
============================== =============== ===============
Tile flops against top mean    -37.4 to -67.9  -6.8 to +14.8
Top flops, mean and skew       519.8, 56.0     504.6, 44.4
Flat hold, func at SS          -6.44           +22.43
Flat hold, func at FF          -1.88           +1.89
Flat hold, shift at FF         +1.81           +3.51
Flat setup, func at SS         0.00            38.60
============================== =============== ===============

The flat hold at FF is still thin. The ECO stage that follows the route takes
the hold of every mode to 15 ps in the top's own timing and gives the tiles'
``link_credit`` pins more, since flat timing reads them worse than the tile's
Liberty does.
