Flat timing, Vt share, clock arrivals and floorplan figures of the first routed levels
======================================================================================

We ran the project's own timing and floorplan checks (``make checks-fig``) on
the routed tile and top. The flow rebuilds both levels often, so the final
netlists, SPEF and DEF were copied to ``build/checks_fig/snap/final2`` first,
and every target was given the copies (``TOP_NETLIST``, ``TOP_SPEF``,
``TILE_NETLIST``, ``TILE_SPEF``, ``TOP_PLACED_DEF``, ``TILE_PLACED_DEF``). The
top is the layout that the top's sign-off run also read. The flat design has
130,416 instances, eight of them tiles of 11,746 cells. The SRAMs are timed by
their typical-only views, so every figure through an SRAM is an estimate. The
whole target took 26 minutes on four threads, 21 of them in flat timing.

An earlier top of the same tile was checked first (``snap/final``). Its
figures are given as the last column of the tables below, because the top
was rebuilt in between with another clock tree (140 ps of skew among its own
flops at SS, then 57 ps), and the change shows what each check sees.

Flat timing
-----------

``make flat-timing`` read both netlists, linked the top, read the top's SPEF
and the tile's once for each of ``u_tile_0`` to ``u_tile_7``, and timed each
mode in its own session at each corner. Every instance linked and every net
with a load was annotated. 55 drivers have no load and no parasitics, such as
the unused low AXI address bits.

========= ======= ============ ========== ========== ========= ========= ==============
Mode      Corner  Setup WNS    Setup TNS  Hold WNS   Hold TNS  Crossing  First top
                                                               setup /   (setup /
                                                               hold      hold)
========= ======= ============ ========== ========== ========= ========= ==============
func      SS      -6.5         -9.0       -3.7       -8.3      22.2 /    -148.9 /
                                                               6.5       -33.7
func      FF                              -17.7      -104.7    -17.7     -45.2
shift     SS      601.4        0.0        -3.7       -3.7      6,673.8 / 647.8 / -26.2
                                                               40.6
shift     FF                              -7.8       -9.1      -1.3      -40.4
capture   SS      -6.5         -9.0       -3.7       -8.3      22.2 /    -148.9 /
                                                               6.5       -33.7
capture   FF                              -17.7      -104.7    -17.7     -45.2
bist      SS      -6.5         -9.0       -3.7       -8.3      22.2 /    -148.9 /
                                                               6.5       -33.7
bist      FF                              -17.7      -104.7    -17.7     -45.2
========= ======= ============ ========== ========== ========= ========= ==============

All figures are in ps. A crossing is the worst path through any pin of a tile
instance. The check fails in every mode. The top's own sign-off reports of
the same layout (``timing/MODE/CORNER/sta.tsv`` of its run, with the tile as
Liberty) give the same endpoints a different slack:

===================================================== ============ =========
Endpoint (func)                                       Top alone    Flat
===================================================== ============ =========
``u_root.credit[5][2]/D`` setup at SS                 +3.0         -6.5
``g_level2[1].u_stage.out_values[97]/SI`` hold at SS  -7.1         -3.7
``g_level2[1].u_stage.out_values[97]/SI`` hold at FF  -9.0         -7.8
``link_credit[1]`` into tile 0, hold at FF            +2.1 [1]_    -17.7
===================================================== ============ =========

.. [1] At the tile pin ``u_tile_0/link_credit[1]``, against the hold time in
   the tile's Liberty.

The worst flat hold path enters tile 0 from its core link:

::

  Startpoint: link_credit[1] (input port clocked by clk)
  Endpoint: u_tile_0/g_port[1].u_port.u_link.credit_in$_SDFF_PP0_
      216.9  216.9   clock network delay (propagated)
        0.0  216.9 v input external delay
       ...
             269.4   data arrival time
      271.5  271.5   clock network delay (propagated)
             287.1   data required time
                     -17.7   slack (VIOLATED)

The input delay counts from the mean arrival. In the flat session the
constraints' helper takes that mean over the flops of both levels, and at FF
the tiles' flops arrive up to 47 ps before the top's (see below). The
reference register then has 216.9 ps of clock latency, against a mean of
256.5 ps over the top's own flops. Tile 0 is one of the latest tiles, so its
link inputs miss hold. The specification has both levels see the same mean
arrival, which this layout does not meet.

In the first top, the setup misses were the chain ends of tiles 5 to 7, which
reached the west-edge ``scan_out`` ports through some 25 top buffers (tile
share 185 ps, top wire 570 ps of the 600 ps outside share, then 273 ps of
output delay). The rebuilt top meets these paths.

Clock arrivals
--------------

``make clock-report`` timed the tile alone (``LEVEL=mcast_tile``) and the flat
design (``LEVEL=mcast_top``) in func. Arrivals are taken midway between the
early and the late edge, at flops only. The tile's clock pin is read at the
cell inputs that its ``clk`` net feeds inside the tile. OpenSTA reads no
database, so the report reads the final netlists and SPEF that the flow writes
from the routed database.

================================== ========= ========= ========= ==============
Figure (ps)                        SS        TT        FF        First top, SS
================================== ========= ========= ========= ==============
Tile alone, insertion mean         240.7     165.5     123.3     240.7
Tile alone, skew                   15.5      11.7      10.0      15.5
Top flops, insertion mean          450.7     327.1     256.5     519.7
Top flops, skew                    57.3      45.7      38.3      140.0
Tile clock pins, earliest          165.5     122.6     98.6      289.5
Tile clock pins, latest            200.6     157.6     133.6     356.3
Tile flops, pin to mean            211-228   147-160   110-120   202-208
Tile flops against top, earliest   -74.1     -57.6     -47.5     -27.0
Tile flops against top, latest     -22.2     -9.3      -3.0      +42.9
================================== ========= ========= ========= ==============

The allowance is 5% of the 909 ps period, 45.5 ps. We read the rule for port
registers in the specification as the larger of that and 30 ps. The rebuilt
top fails at every corner: tiles 2, 4 and 5 at SS (-63.7, -60.7 and
-74.1 ps), tiles 2 and 5 at TT and tile 5 at FF. In the first top, tile 3
arrived 42.9 ps late and passed, but would have failed against 30 ps.

Timed alone, the tile has 240.7 ps of insertion at SS with the BUFx2 that its
constraints put on every input, ``clk`` included, and 199.5 ps without it
(``VIEW_NO_DRIVER=1`` in a clock report run by hand, 107.7 ps at FF). In the
top it has 211 to 228 ps from its clock pin, between the two. The top flops'
mean of 450.7 ps would want the tile pins near 230 ps, and the tree reaches
them at 165 to 201 ps, so the early tiles come from the top's tree rather than
from the tile's figure. The tile's sign-off run gave 238.8 ps and 16.8 ps of
skew at SS, against our 240.7 ps and 15.5 ps.

Vt share
--------

``make vt-share`` on each final netlist, taps, fillers and decaps excluded
(the final netlists hold none), macros counted apart:

========== ======= ======= ======= ======= ========== ===========
Level      Cells   RVT     LVT     SLVT    SLVT share First top
========== ======= ======= ======= ======= ========== ===========
mcast_tile 11,746  11,420  259     67      0.6%       0.6%
mcast_top  36,434  30,173  3,624   2,637   7.2%       12.2%
========== ======= ======= ======= ======= ========== ===========

Both levels are within 32%. The counts equal those of the components in
each final DEF, taps, fillers and decaps left out, which we counted apart
with awk. The first top had 39,913 cells of its own (30,529 RVT, 4,511 LVT,
4,873 SLVT).

Floorplan figures
-----------------

``make floorplan-figures`` reads the placed DEF. The tile's 58% counts the
scan netlist with 10% added for the tree and hold buffers. The top's 52% is
the placement density of its own logic.

========== ============== ============= ============ ======== ========================
Level      Cell area um2  Placeable um2 Utilization  Target   Local density (bins)
========== ============== ============= ============ ======== ========================
mcast_tile 2,353 (+10%)   4,666         55.5%        58%      61.4%
mcast_top  3,602          51,937        6.9%         52%      36.1%
========== ============== ============= ============ ======== ========================

The tile's placed DEF is that of the tile run after the one that reached the
final stage (10,975 cells against 11,746). Its final DEF, with the tree and
hold buffers already in, is at 58.1% with the 10% added and 52.8% without.
The top's own logic fills only a fifteenth of the band that the tiles and
SRAMs leave, so its utilization says little. The cell-area-weighted density
of its 10.8 um bins (36.1% placed, 44.6% in the final DEF) shows how densely
the logic was packed, and is reported only. The tiles stand in one row at
y = 102.6 um with channels of 6.47 to 6.49 um, within 10 um.

Latest top
----------

The top was rebuilt once more on the same tile while these runs were written
up. We copied it to ``snap/final3`` and ran ``make clock-report
LEVEL=mcast_top`` and ``make flat-timing`` on it (5 and 14 minutes):

=================================== ========== ===========
Figure                              Rebuilt    Latest top
=================================== ========== ===========
Flat setup WNS at SS, func (ps)     -6.5       0.0
Flat hold WNS at SS, func (ps)      -3.7       9.6
Flat hold WNS at FF, func (ps)      -17.7      -3.4
Flat hold TNS at FF, func (ps)      -104.7     -10.0
Shift hold WNS at FF (ps)           -7.8       6.5
Top flops skew at SS (ps)           57.3       54.9
Tile flops against top, SS (ps)     -74 to -22 -33 to -22
Clock report                        fails      passes
=================================== ========== ===========

Flat timing still fails at FF in func, capture and bist. Every miss is a
``link_credit`` input into a tile's ``credit_in`` flop (tile 7 at -3.4 ps),
whose path inside the tile is an input buffer, an AND gate and one hold
buffer, 51 ps in all, against a reference register 40 ps before that tile's
flops. We did not trace the 0.0 ps setup endpoint, and the flat log lists only
paths below zero. The top's own sign-off run also reports 0.0 ps, which the
earlier top record puts down to lockup latches that borrow. Tiles 2, 4 and 6
arrive 33.2, 30.4 and 31.3 ps early at SS, within 45.5 ps but not within 30
ps.

Self-test
---------

``make checks-fig-selftest`` feeds each check a bad input made by
``tests/cases/bad_inputs.py``, or one of the SDC files beside it, and passes
a case only when the check exits 1 with the expected message. On the inputs
above it passed every case in 9 minutes:

===================== ======================================================
Case                  Message
===================== ======================================================
vt-over               SLVT share 50.3% is over 32%
vt-unknown            INVx1_ASAP7_75t_UL is neither an ASAP7 cell nor a
                      listed macro
vt-missing            cannot read .../no_such_netlist.v
flat-missing          missing input .../no_such.spef
flat-unlinked         instance u_tile_0/_0641_ of INVx1_ASAP7_75t_UL is not
                      linked, and so on for each tile
flat-unannotated      net of u_tile_0/...link_tag[0]$_DFFE_PP_/QN has loads
                      and no parasitics, and so on for each tile
flat-slack            setup slack -2217.74 ps, with every cell three times
                      as slow on late paths
clock-missing         missing input .../no_such.v
clock-late            u_tile_3 flops arrive +59.7 ps from the mean (-40.6 ps
                      without the 150 ps put on its first clock buffer)
floorplan-channel     channel of 12.00 um before u_tile_5, over 10.0 um
floorplan-utilization utilization 64.5% with every tenth row removed
floorplan-missing     missing input .../no_such.def
===================== ======================================================

Cases whose good input also fails name the tile or figure that only the bad
input gives. The flat-slack case expects a setup slack below -1,000 ps,
because the design's own -6.5 ps would satisfy a plain negative slack, and the
clock-late case names tile 3, which passes without the delay. Twice as slow
gave only -1081.15 ps, too near that bound, so the case was run again at three
times.

The first self-test found two faults in the checks, both mended before the
runs above:

- The annotation check took the loads that the timer lists under a driver
  as the only sign of a loaded net. A net with its parasitics removed was
  then counted as a driver without a load, and flat timing passed it. The
  check now reads the pins of each unannotated driver's net.
- The late-clock case used a command that OpenSTA does not have, and the
  clock report failed on the constraints instead of on the late tile. It now
  uses ``set_assigned_delay``.

Not checked
-----------

- Flat timing read the flow's SPEF, one set for both corners, since ASAP7 has
  one set of extraction rules. The sign-off command's own SPEF was not read.
- Recovery, removal and clock gating checks were not read in the flat
  sessions, only setup and hold.
- The tile was judged on a placed DEF of a later run than its final stage.
- The clock report reads func only, and does not separate the AXI registers,
  which are clocked by ``axi_clk`` and left out.
- Before the final results existed, the checks were developed on the placed
  levels with parasitics estimated from placement (``make estimate-spef``).
  That run, with ideal clocks, gave a func setup WNS of -500.7 ps at SS and
  was used only to build the scripts.
