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
