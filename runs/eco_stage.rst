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
