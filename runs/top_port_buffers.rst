Top link port buffers
=====================

The top's 2,496 core-link ports (``link_data``, ``link_bytes``, ``link_tag``,
``link_valid``, ``link_last``, ``link_ready`` and ``link_credit``) leave the
north edge, each straight above its tile pin. Until this run they joined the
tile pins with no cell of the top between, and sign-off's electrical check
failed on every one of them. Run top_port_buffers gives each port a BUFx2 of
its own, fixed in a band of rows between the tile row and the north edge. It
was built from commit 54262ef and routed to GDS.

Cause
-----

The tile row stood flush with the core's north edge, so no row lay between a
tile's north pins and the die edge. The link nets were kept dont_touch, because
an earlier trial that let the flow buffer the ports (run top_port_band) had
about 390 of the buffers placed south of the tiles and repair then added some
107,000 buffers. Sign-off on the layout before the change (commit 341b199,
same flow otherwise) reported::

    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 2496 ports meet logic with no buffer or pad between:
            link_bytes[0], link_bytes[10], link_bytes[11], link_bytes[12], link_bytes[13] and 2491 more

Flat timing across the hierarchy also missed hold at FF on the credit inputs.
The input delay counts from the top's mean clock arrival (246.4 ps there),
while the tile's ``credit_in`` flop sees its clock at 286.7 ps::

    flat_timing: FAIL hold slack -3.44 ps in func at fast
    Startpoint: link_credit[15] (input port clocked by clk)
    Endpoint: u_tile_7/g_port[1].u_port.u_link.credit_in$_SDFF_PP0_

Fix
---

- The tile row moves 2.43 um down from the north edge, and the die grows by
  the same amount to 611.28 x 176.58 um. The band holds the five rows that the
  row halo (``MACRO_ROWS_HALO_Y``) clears above the tiles, then four rows of
  buffers. A tile's 312 buffers, 0.27 um wide, fill 84 um of row under its
  70.47 um edge, so two rows would be the least. Four are needed because the
  tap step drops an area of three rows (see below).
- ``flow/mcast_top/link_buffers.tcl`` runs as ``POST_TAPCELL_TCL``. By then
  the taps and end caps stand in the band, so the buffers are placed around
  them, and the grid step that follows connects the buffers' supplies. Every
  later step, from the first global placement on, sees them in place.
- The hook takes the ports in order along the edge and puts each buffer in
  the band row where it lands nearest its pin, taking the rows in turn on a
  tie, so neighbours stagger over the four rows. Each buffer is set FIRM, and
  the buffer and both of its nets are dont_touch. The old hook that made the
  bare link nets dont_touch before global placement is removed.
- BUFx2 (RVT) is the smallest buffer the flow may use. On the routed layout it
  adds 26 ps at SS and 12 ps at FF on a credit input, and 39 to 49 ps at SS on
  an output into the 5 fF port load, with 34 ps of slew. The tile's link budget
  leaves the top 150 ps, so no constraint changed.
- The band's rails are fed by the core grid's M6 pair that falls inside the
  band (VSS at 174.25 um, VDD at 174.63 um). ``check_power_grid`` finds both
  nets connected. The tiles' macro grid halo is unchanged.
- The bump array stays 13 by 4 and moves 1.215 um north with the die's centre.
  The feed points in ``signoff/mcast_top.toml`` were written again by
  ``tclsh flow/mcast_top/bumps.tcl 611.28 176.58``, the script that made the
  old ones (its output for 174.15 um equals the old list).

The hook reports::

    link buffers: 2496 BUFx2_ASAP7_75t_R in 4 rows above y 173.070, at most 0.231 um from their pins

All 2,496 buffers reach the final database as BUFx2, FIRM and where the hook
put them, and all 4,992 nets on their two sides join exactly two pins. Routed,
these nets are 1.81 um long on average and 2.66 um at most.

Results
-------

Sign-off ran as ``signoff run signoff/mcast_top.toml --only
slack,electrical,placement -j 4`` on both layouts. Flat timing is
``make flat-timing FLAT_MODES=func``. SRAM paths are estimates (typical-only
views).

=================================== ======================== ========================
Figure                              Before (341b199)         After (top_port_buffers)
=================================== ======================== ========================
Die                                 611.28 x 174.15 um       611.28 x 176.58 um
Link ports with a top buffer        0 of 2,496               2,496 of 2,496
electrical                          FAIL, 24 of 25           PASS, 25 of 25
slack                               PASS, 84 of 84           PASS, 84 of 84
placement                           PASS, 4 of 4             PASS, 4 of 4
Setup slack, func SS / TT / FF      0.0 / 68.2 / 148.8 ps    0.0 / 89.6 / 162.7 ps
Hold slack, func SS / TT / FF       30.2 / 18.5 / 7.5 ps     30.6 / 19.1 / 9.8 ps
Setup slack, shift SS               702.7 ps                 518.4 ps
Hold slack, shift FF                6.9 ps                   9.8 ps
Flat hold, func FF (link_credit)    -3.44 ps                 +3.49 ps
Flat hold, func SS                  9.62 ps                  6.73 ps
Flat setup, func SS                 0.00 ps                  0.00 ps
Placed cells (sign-off)             36,230                   38,233
Cell area (sign-off)                4,748.5 um²              4,848.5 um²
Global route, tracks over at end    9                        45
Detailed route violations           0                        0
=================================== ======================== ========================

Capture and BIST have the same slack as func. Setup slack of 0.0 ps is the
lockup latches borrowing, as before. After the change the worst flat hold at
FF is still a credit input, now with the buffer in the path::

    link_credit[11] (in)                             236.0
    port_buffer_link_credit_11/Y (BUFx2_ASAP7_75t_R)  12.0  248.0
    ...
    slack (MET)                                        3.5

The global router's last pass left 45 tracks over on 45 gcell edges, against 9
before. All of them lie in the logic and SRAM channels between y 10 and 95 um,
none in the band or on a link net, and the detailed router ended with no
violation. Before clock tree synthesis the placed design's worst setup path at
SS is a tile's ``scan_out`` at the west edge, at -416.0 ps (-433.3 before),
which the tree and repair close.

What failed
-----------

- With three rows of buffers the hook stopped: ``link band has 0 rows above
  the tiles, the floorplan sets 3``. The tap step had dropped the whole area of
  rows above the tiles. Cutting the rows of the same floorplan with the tiles
  lowered by one and by two rows more kept four and five rows, so an area of
  three rows is dropped and one of four is kept. The band has four rows.
- The first ``make top`` after the change reused the floorplan of the old die,
  because the flow's make does not count ``config.mk`` as an input of the
  floorplan step. The tiles then moved down inside the 174.15 um outline. That
  layout was discarded, and the run was made again from an empty
  ``build/top/orfs``. A change to the die needs that too.

Open and unchecked
------------------

- Of sign-off, slack, electrical, placement, grid and ir were run, and flat
  timing in func only. The other checks and modes were not run on this layout.
- ``grid`` passes 7 of 7 with the new feed points. ``ir`` still fails on VDD,
  as in run top_signoff_2 (2.09%)::

      fail drop/VDD: 2.0791 % (at most 1.9), 14.6 mV at rebuffer6933 (347.517, 6.75)

  VSS passes. The worst node lies in the centre channel by the south edge,
  far from the band.
- The flat hold margin on ``link_credit`` at FF is 3.5 ps.
- The core that sign-off and ``scripts/check_layout.tcl`` measure is the span
  of the rows, which now reaches the north edge. Sign-off's utilisation figure
  falls from 83.6% to 48.1% for that reason alone. The layout check with the
  top's targets fails on utilization (33.1% before, 8.4% after, against 45% to
  56%) and on the chain count (48 against 0), before and after alike.
- The band over the channels between tiles holds only fillers, decaps and
  taps in this run, but nothing keeps logic out of it.
