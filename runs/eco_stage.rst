ECO stage on the routed databases
=================================

The ECO stage (``make eco``) runs on each level's ``6_final.odb`` and writes
``7_eco.odb``, ``.def``, ``.v``, ``.spef``, ``.sdc`` and ``.gds`` beside it,
with the report ``7_eco.rpt`` under the level's reports. The views, the
checks and both sign-off configurations now read these files. Run eco-1 tried
it on the databases of run release-3 (commit ec660ce), copied into a build
folder of their own, with ``THREADS=4``. The stage was built at commit
c998f89, and the runs below used the scripts as they stand at the end of this
record (only the GDS rule and the thread count of the equivalence job changed
after c998f89).

Neither level had a violation, so the stage was used on the thinnest margins:
hold at FF, which sign-off read at +6.93 ps at the top in shift mode and
+10.5 ps in the tile, and the flat hold at FF of +3.16 ps from ``link_credit``
into ``u_tile_5``.

How it works
------------

- One session for each mode and corner (SS and FF) reads the mode's SDC and
  the flow's extracted parasitics, and lists every endpoint below the hold
  margin and every setup endpoint below 0 ps. A query that finds no
  constrained path, or a list that is cut short, stops the stage.
- The change session runs through the flow's ``run`` target. Each hold
  endpoint below its margin in any mode or corner gets a chain of BUFx2, one
  for every 10 ps missing, right ahead of it (``insert_buffer -load_pins``).
  A chain is cut short where it would eat the endpoint's setup slack at 30 ps
  a buffer. For an output port the chain goes ahead of the port's buffer,
  whose dont_touch is lifted for the insertion only.
- Every other placed cell is LOCKED for ``detailed_placement`` and PLACED
  again after it. The wires of every net on a new cell are destroyed, and the
  nets are routed again between ``global_route -start_incremental`` and
  ``-end_incremental`` and by ``detailed_route``. A router violation or an
  unrouted net stops the stage. DRT-1231 on an untouched net gets that net's
  wires destroyed and one more routing pass.
- Fill, ``global_connect``, the database, DEF and netlist follow, then a new
  extraction, the same queries on ``7_eco.odb``, the report and the flow's
  KLayout merge. Any failure removes every ``7_eco`` file.

Margins
-------

We chose 15 ps of hold in the ECO's own timing. Sign-off's extraction read
hold at FF 2.6 ps worse than the flow's parasitics on this layout (6.93
against 9.57 ps on the same path), and flat timing reads a tile's inside 4 to
6 ps worse than the tile alone, so 15 ps leaves about 7 ps for both. The top
gives the tile's pins 26 ps. The tile's Liberty reads hold at
``link_credit[1]`` of ``u_tile_5`` at 14.15 ps where flat timing reads
3.16 ps, so the pin gets those 11 ps on the top's side. Setup is left at 0 ps
and is not repaired by the stage.

What changed
------------

=========== ========= ========================================== ==============
Level       Endpoints Where                                      Cells added
=========== ========= ========================================== ==============
mcast_tile  6         5 scan inputs (SI), 1 data input           6 BUFx2
mcast_top   172       67 SI, 5 data inputs, 90 output ports      173 BUFx2
                      (shift mode), 10 tile ``link_credit`` pins
=========== ========= ========================================== ==============

No cell was resized. The top's ``u_tile_5/link_credit[1]`` took two buffers.
Cell area grew from 2,466.32 to 2,466.76 um2 in the tile and from 4,825.25 to
4,837.86 um2 in the top (37,185 to 37,358 cells).

Results
-------

Worst hold at FF in the ECO's own report (``7_eco.rpt``), in ps:

=========== ======= ======== ========
Level       Mode    Before   After
=========== ======= ======== ========
mcast_tile  all     10.59    15.04
mcast_top   func    10.83    15.00
mcast_top   shift   9.57     15.00
=========== ======= ======== ========

The top's capture and bist modes equal func. Setup at SS did not move at
either level (tile 16.35 ps, top 0.00 ps on the three lockup latches that
borrow, and 540.39 ps in shift).

Sign-off, ``signoff run signoff/LEVEL.toml --only timing,layout,drc -j 4 --out
build/so_eco_LEVEL``, against release-3's whole runs, in ps:

=========== ========================= ========= ========
Level       Figure                    release-3 eco-1
=========== ========================= ========= ========
mcast_tile  hold, FF                  10.5      14.5
mcast_tile  hold, TT                  18.6      23.3
mcast_tile  setup, SS                 17.1      16.8
mcast_top   hold, FF, shift           6.9       13.1
mcast_top   hold, FF, func            10.0      13.8
mcast_top   hold, TT, shift           15.4      19.7
mcast_top   setup, SS, func           0.0       0.0
mcast_top   setup, TT, func           84.3      84.3
=========== ========================= ========= ========

Both runs passed every check they ran (tile 14, top 15, ``drc`` included,
0 DRC violations), and end in ``SIGNOFF PARTIAL`` because the other groups
were left out. The top's worst hold at FF is now ``s_axi_araddr[7]`` into
``u_axi_regs.read_index[5]`` in shift mode, which the ECO did not touch.

``make flat-timing FLAT_MODES="func shift" THREADS=2`` on the top's ECO netlist
and the tile's release-3 netlist (the one the top was laid out against) gave
16.78 ps for the worst hold path across a tile boundary at FF, against
3.16 ps before, again on a ``credit_in`` flop. The worst flat hold at FF in
func is 7.21 ps on a path that crosses no tile boundary. It was not traced.

``make eco-equiv`` proved each level's ``7_eco.v`` equal to its ``6_final.v``,
register by register in mode strict with ``scan_en`` held at 0 (exit 0, about
2 s each, the top with its 14 macros compared at their pins). The check fails
as it should on a copy of the tile's ECO netlist with the buffer ahead of
``u_input.in_bytes[2]`` turned into an inverter (exit 1). The same change on a
buffer ahead of an SI pin stays equal, since ``scan_en`` = 0 shuts that path
off.

Run times
---------

=========================== ========= ==========
Step                        Tile      Top
=========================== ========= ==========
``make eco``, wall          24 s      54 s
sign-off, wall              9.3 min   42.5 min
of that, ``drc``            553 s     2,548 s
``make eco-equiv``          2 s       2 s
=========================== ========= ==========

The top's DRC ran beside other sign-off runs on the machine. A second
``make eco`` at each level gave the same DEF, netlist and report byte for
byte. The merged GDS differs in 306 bytes, in the time stamps of its records
as far as we looked. A geometric comparison was not run.

Open
----

- The top's ECO ran against release-3's tile views, not against views of the
  tile's ECO. In ``make signoff`` the top will read the tile's new views.
- ``make signoff`` was not run through with the stage, nor were the
  simulation checks on the ECO netlists or sign-off's lvs, equiv, rtl and
  levels checks.
- The queries cover SS and FF only. TT was seen only through sign-off.
- The DRT-1231 retry has not been met yet, so it is untested.

Setup in the chain cut (run eco-2)
----------------------------------

In release 1.0 the stage took the tile's worst setup at sign-off from +22.0
to +3.9 ps at SS. We rebuilt the tile at commit d2d279d with
``make tile THREADS=6``, which gave run v1.0's ``7_eco.v`` byte for byte, and
ran sign-off's timing checks on its ``6_final`` and ``7_eco`` databases. The
runs below are named as follows.

===================== ======= ============================================
Run                   Commit  What was judged
===================== ======= ============================================
eco-2-tile-6final     d2d279d the tile's ``6_final``, no ECO
eco-2-tile-old        d2d279d the tile's ``7_eco`` from the old stage
eco-2-tile            82a32fa the tile's ``7_eco`` from the new stage
eco-2-top-6final      82a32fa the top's ``6_final``, laid out against the
                              views of eco-2-tile
eco-2-top             82a32fa the top's ``7_eco`` from the new stage
===================== ======= ============================================

Each was ``signoff run signoff/LEVEL.toml --only timing -j 2`` to ``-j 4``
with its own ``--out`` folder under ``build/``. The two ``6_final`` runs read
a copy of the level's configuration in the build folder in which only the
level's own DEF and GDS name ``6_final``. Run v1.0's top gives the old stage's
figures for the top. The top was not rebuilt with the old stage, since
``make top`` takes the tile's views from the same build, and those are now
the new stage's.

Cause
~~~~~

The worst path after the ECO runs from ``pkt_values[37]`` through the port
buffer, the three hold buffers of the flow's repair and the ECO's
``eco_hold1827`` into ``u_input.in_bytes[53]``, in func and capture at SS
(run eco-2-tile-old, ``timing/func/SS/setup.rpt``)::

    1    0.6624    0.0110    0.0285    0.9414 v input95/Y (BUFx2_ASAP7_75t_R)
    1    0.7508    0.0154    0.0395    1.0373 v hold1670/Y (BUFx4_ASAP7_75t_R)
    1    0.6195    0.0108    0.0302    1.0674 v eco_hold1827/Y (BUFx2_ASAP7_75t_R)
                   0.0108    0.0001    1.0675 v u_input.in_bytes[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                       0.0039   slack (MET)

- Six ``u_input.in_bytes`` data inputs lacked 0.05 to 0.67 ps of the 15 ps
  hold margin at FF. Each got one BUFx2 and lost 25.7 to 31.6 ps of setup at
  SS at sign-off, ``in_bytes[53]`` from +32.9 to +3.9 ps. Hold at FF rose from
  +12.1 to +13.8 ps through the ten scan-input buffers of the same ECO. The
  worst hold after it is ``u_input.in_bytes[5]``, which got no buffer, so the
  six data-input chains did not raise the worst hold.
- The cut read setup in the change session, under the flow's constraints
  with both corners loaded, at 32.1 to 35.9 ps on these six endpoints.
  Sign-off read 32.7 to 37.6 ps there, so on these paths the stage was not the
  kinder one. The buffers passed because the cut charged 30 ps a buffer
  against a margin of 0 ps, which left ``in_bytes[53]`` a predicted 2.4 ps.
- Over every endpoint the stage's queries do read setup kinder than sign-off
  in places: by up to 5.6 ps in the tile (scan inputs with 600 ps or more of
  slack) and 10.3 ps at the top (paths from the SRAMs, an estimate). A margin
  of 0 ps can therefore end below 0 ps at sign-off.

Fix
~~~

- A second query on the routed database gives every hold target, in each
  mode and corner, its own setup slack and the worst setup slack of the other
  paths through the net that its chain splits. Setup is queried at FF as well
  as SS. A target without a setup path in any mode and corner, or missing
  from one list, stops the stage.
- A chain gets at most (setup - margin) / charge buffers, with the worst
  setup over every mode and corner, and none where another path through its
  net is below the margin.
- The report lists hold, setup and net setup before and after for each
  changed endpoint. It fails where a changed endpoint or net falls below the
  setup margin, on any negative hold slack, and where the ECO lowers a
  negative setup slack. A setup slack below 0 ps before the ECO is left to
  the flow and to sign-off (the top's ``scan_out[31]`` below).
- The margin (15 ps) and the charge (36 ps a buffer) are derived in
  ``tools/eco.mk`` beside their variables from the figures below.

======================================================= ========= ============== ==================
Figure, ps                                              Tile      Top            Runs
======================================================= ========= ============== ==================
Queries kinder than sign-off, worst endpoint, setup SS  5.6       10.3 (SRAM     eco-2-\*-6final
                                                                  paths)
Same at FF                                              2.7       5.8            eco-2-\*-6final
Setup lost per BUFx2 at SS, sign-off                    24.8-32.6 23.3-34.3      eco-2-tile-old,
                                                                                 eco-2-top
Setup lost per BUFx2 at SS, queries                     25.1-32.1 24.4-35.3      eco-2-tile, eco-2-top
Setup lost on the other paths of a split net, queries   0.6       4.6            eco-2-tile, eco-2-top
Largest setup loss at an unchanged endpoint, sign-off   0.7       4.1            eco-2-tile, eco-2-top
======================================================= ========= ============== ==================

The gaps were found with the query script on each ``6_final`` database at
margins of 100,000 ps, which lists every endpoint, joined endpoint by
endpoint with sign-off's ``timing/MODE/CORNER/sta.tsv``. Sign-off reads most
endpoints kinder than the queries, ports by 2 ps or more and the top's
``scan_out[31]`` by 55.8 ps (+53.7 against -2.0).

What changed
~~~~~~~~~~~~

=========== ================================== ===================================
Level       Old stage                          New stage
=========== ================================== ===================================
mcast_tile  16 endpoints, 16 BUFx2 (10 scan    16 endpoints, 10 BUFx2 on the scan
            inputs, 6 ``in_bytes`` data        inputs, the 6 ``in_bytes`` chains
            inputs), run v1.0                  cut to 0 for setup (eco-2-tile)
mcast_top   126 endpoints, 163 BUFx2 (91 scan  102 endpoints, 125 BUFx2 (85 scan
            inputs, 19 data inputs, 16 tile    inputs, 1 data input, 16 tile
            ``link_credit`` pins with 50), run ``link_credit`` pins with 39), no
            v1.0                               chain cut (eco-2-top)
=========== ================================== ===================================

The two tops are different layouts, so their lists differ. The new stage's
report (``7_eco.rpt``) shows, for example::

    endpoint                           hold_b margin need bufs  hold_a  setup_b  setup_a    net_b    net_a
    u_input.in_bytes[53]$_DFF_P_/D      14.93  15.0    1    0   14.93    32.34    32.34        -        -
    u_tile_2/link_credit[1]             -2.23  26.0    3    3   31.67   183.86   110.17        -        -

The new tile's worst hold at FF, +13.4 ps, is ``u_input.in_bytes[60]``, whose
chain the setup margin cut.

Results
~~~~~~~

Sign-off's worst slack in ps. In the tile, no ECO is run eco-2-tile-6final,
old is run v1.0 (eco-2-tile-old gives the same figures) and new is
eco-2-tile. At the top, old is run v1.0, no ECO is eco-2-top-6final and new
is eco-2-top. Func, capture and (at the top) bist give the same figures, so
they share a row.

============== ====== ====== ====== ====== ====== ====== ======
Tile           Corner Setup                Hold
-------------- ------ -------------------- --------------------
Mode                  no ECO old    new    no ECO old    new
============== ====== ====== ====== ====== ====== ====== ======
func, capture  SS     +22.0  +3.9   +22.0  +32.2  +37.6  +37.6
func, capture  TT     +95.4  +84.0  +95.4  +19.3  +24.5  +24.5
func, capture  FF     +118.3 +118.3 +118.3 +12.1  +13.8  +13.4
shift          SS     +4,709 +4,709 +4,709 +32.2  +37.6  +37.6
shift          TT     +4,802 +4,802 +4,802 +19.3  +24.5  +24.5
shift          FF     +4,851 +4,851 +4,851 +12.1  +13.8  +13.4
============== ====== ====== ====== ====== ====== ====== ======

=================== ====== ====== ====== ====== ====== ====== ======
Top                 Corner Setup                Hold
------------------- ------ -------------------- --------------------
Mode                       old    no ECO new    old    no ECO new
=================== ====== ====== ====== ====== ====== ====== ======
func, capture, bist SS     0.0    0.0    0.0    +35.0  +13.4  +34.4
func, capture, bist TT     +106.5 +111.0 +111.0 +21.7  +1.5   +21.7
func, capture, bist FF     +172.3 +179.1 +179.1 +13.7  -3.4   +13.6
shift               SS     +626.4 +677.9 +677.9 +35.5  +12.2  +34.4
shift               TT     +720.6 +757.0 +757.0 +21.7  +0.4   +21.7
shift               FF     +774.8 +801.5 +801.5 +13.7  -3.3   +13.6
=================== ====== ====== ====== ====== ====== ====== ======

The top's 0.0 at SS is the lockup latches, which borrow. Without them the
worst setup in func at SS is +47.5 ps in run v1.0 (``u_root.credit[5][2]``)
and +21.5 ps both before and after the new stage (``u_reader.owed[1]``, from
``u_reader.read2_mask[9]``). That drop came with the top's new layout against
the new tile views, before any ECO, and not from the stage. In the stage's
own queries the same layout reads -2.0 ps at ``scan_out[31]`` in func, capture
and bist at SS, which the ECO does not touch, and which sign-off reads at
+53.7 ps. Both levels pass every timing check that ran (tile 8 of 8, top 8
of 8), and ``make eco-equiv`` proved each ``7_eco.v`` equal to its
``6_final.v`` (exit 0).

``make flat-timing FLAT_MODES="func shift" THREADS=6`` on both ECO netlists
passed. Hold at FF is +14.85 ps in func and shift, as in run v1.0, and the
worst hold across a tile boundary at FF is +31.3 ps in func (run v1.0
+37.9 ps). Setup in func at SS is 0.00 ps on the lockup latches, with
+54.9 ps across a tile boundary. Capture and bist were not timed flat.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

- ``make eco LEVEL=mcast_tile ECO_BUFFER_SETUP_COST=1`` buffers the six
  ``in_bytes`` inputs again, and the report fails with
  ``eco_report: FAIL endpoint setup at u_input.in_bytes[53]$_DFF_P_/D falls
  from 32.34 to 3.10 ps, below the margin of 15 ps`` and five more lines. The
  stage removed every ``7_eco`` file.
- The change session on copies of the tile's target lists stops with
  ``target u_input.in_bytes[53]$_DFF_P_/D has no setup path in any mode or
  corner`` when that endpoint's setup reads ``-`` in every list, and with
  ``targets_func_SS.tsv gives no slack for target ...`` when its lines are
  left out of one list.
- The query on the tile's ``6_final`` with an empty SDC stops with
  ``no constrained setup path in func at FF``.

Not checked
~~~~~~~~~~~

- ``make signoff`` was not run. The ``record``, ``levels``, layout, DRC,
  LVS and simulation checks of either level were not run on these databases.
  ``runs/signoff.csv`` still holds run v1.0's figures, and the tile's setup
  moved by 18.1 ps against the 18.2 ps (2% of the period) that ``record``
  allows, so the next ``make signoff`` may need a ``make record``.
- The queries cover SS and FF only, and TT was seen only through sign-off.
- The 36 ps charge rests on single buffers. Chains of two and three took
  24.0 to 24.7 ps a buffer at sign-off at the top, so they are charged more
  than they take.
- Over endpoints below 30 ps of hold at FF the queries read hold up to
  3.5 ps kinder than sign-off (top), more than the 2.6 ps on which the hold
  margin rests.

Run v1.1
--------

Sign-off's timing checks were also run on run v1.1's ``6_final`` databases,
before the ECO stage (``signoff run --only timing`` on a copy of each
configuration that names ``6_final``, runs v1.1-tile-6final and
v1.1-top-6final, ``-j 2`` and ``-j 4``), and the whole sign-off of run
v1.1 gives the figures after it. Worst slack in ps. Func, capture and, at
the top, bist read the same. Shift reads the same setup before and after
(tile +4,709, top +620.8 at SS), and hold within 0.2 ps of func.

The stage's report lists 16 hold endpoints in the tile, which got 10 BUFx2
on scan inputs while the six ``in_bytes`` chains were cut to none for setup,
and 77 at the top, which got 102 BUFx2 and no cut, with one port buffer on
``trst_n``. In its own timing the top's hold at FF went from -13.53 to
+15.00 ps and setup at SS stayed at +34.62 ps.

=========== ====== ============ ============ ============ ============
Level       Corner Setup, func  Setup, func  Hold, func   Hold, func
                   before       after        before       after
=========== ====== ============ ============ ============ ============
mcast_tile  SS     +22.0        +22.0        +32.2        +37.6
mcast_tile  TT     +95.4        +95.4        +19.3        +24.5
mcast_tile  FF     +118.3       +118.3       +12.1        +13.4
mcast_top   SS     +38.7        +38.7        +2.8         +26.7
mcast_top   TT     +135.9       +135.9       -10.7        +19.4
mcast_top   FF     +190.0       +190.0       -14.3        +14.5
=========== ====== ============ ============ ============ ============

Before the stage the top fails two checks, which the stage mends::

    FAIL  electrical   24 of 25 items passed, 234 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
    FAIL  slack        76 of 84 items passed, 235 s
            fail hold/func/FF: -0.014311 ns (at least 0), link_credit[7] to u_tile_3/link_credit[1]; 3 of 12455 endpoints miss, by 0.02694 ns in all

The stage gives no setup away at either level. In release 1.0 it took the
tile from +21.0 to +3.9 (section Setup in the chain cut above).
