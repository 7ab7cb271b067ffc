Top routing, first passes
=========================

These runs took the top from the clock tree to a routed, streamed layout.
The first one still used the provisional tile Liberty; the later ones use the
tile's own views (70.47 um square, SS, TT and FF Liberty, GDS), which give
the outline 611.28 x 174.15 um (3.51:1). All figures are at SS in the func mode
from ``make top-paths STAGE=6_final MODE=func`` unless marked, read with the
flow's own extraction and the SRAMs' typical-only views, so they are estimates
until sign-off extracts the layout itself.

Stacked bitmaps
---------------

The first route closed but for four markers on M4, all at one point::

    violation type: Short
        srcs: net:_2213_ inst:u_set0_bitmap.u_ram
        bbox = (296.9650, 49.8720) - (296.9900, 49.8960) on Layer M4

The two bitmap macros stood flush, one on the other, and a pin at the end of
one was shut in by the other's first M4 supply stripe. They now keep a 2.16 um
gap.

Value channels
--------------

With the next RTL the router stopped at global routing::

    [WARNING GRT-1285] 2801 nets must cross the edge of the area from (247.4, 70.7)
    to (270.2, 176.0) um, but at these settings the router counts 2382 tracks across it
    [ERROR GRT-0232] Routing congestion too high.

The channel between the two value macros of a set, 21.6 um wide, takes 267
pins from each side. We widened the value channels to 32.4 um and the centre
channel to 43.2 um.

Tile edges, root and tile clock pins
------------------------------------

With the tile's own views three faults showed:

- Thirteen M6 spacing markers at the west edge of tile 3: the core grid's M6
  straps ended in the channel 60 nm from the tile's M6 obstruction. The
  tiles' grid now has a halo of 3.3 um to the sides, which clears M5 and M6
  from the channels while M7 still crosses the tiles.
- The root's skid buffer, held with the root register in a band 115 um wide,
  pushed the root's logic out: the paths from ``u_root.skid_head`` to the
  skid entries ran 700 um through 37 cells and missed by 96 ps. The region now
  holds the root register alone.
- The tree reached the tile pins only 76 ps ahead of the mean register arrival,
  against some 200 ps of tree inside the tile, so ``link_credit`` missed hold
  by 61 ps at SS. Each tile pin now moves one level up its branch after the
  tree is built.

================================= =========== ============
Figure                            before      after
================================= =========== ============
Setup WNS ps                      -192.4      -7.0
Setup TNS ps                      -3,640.4    -10.7
Failing setup endpoints           81          4
Hold WNS ps, SS                   -61.4       -4.0
Hold WNS ps, FF                   not read    -27.1
Router markers                    13          0
Drop, flow's own analysis [1]_    4.75%       2.23%
================================= =========== ============

.. [1] ``analyze_power_grid`` in the final report, with the flow's own power
   and every M9 strap as a source. Sign-off's drop, fed at the bumps, is the one
   that counts.

Open after these runs
---------------------

- Setup: four root credit counters miss by up to 7.0 ps
  (``u_root.credit[5][2]``, 37 cells, 463 um from the tile's ``pkt_free``).
- Hold at FF: the link outputs of tiles 2, 4 and 5 miss by 10.5, 15.8 and
  27.1 ps. Moving a whole level up overshoots for these tiles, whose
  ``link_credit`` inputs keep 37 to 50 ps. A delay on each of these tile pins
  would centre both, at the cost of the root credit paths from the same tiles.
- The scan chain ends of tiles 5 to 7 run 600 um to the west-edge scan outputs
  and pass here only because the tile pins moved up.
