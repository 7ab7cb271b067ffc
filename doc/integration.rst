Integration notes
=================

The broadcaster is handed to chip integration as one hard block,
``mcast_top``. It contains eight hard ``mcast_tile`` blocks, the six SRAMs of
the two sets, the AXI4-Lite registers, the TAP and the memory BIST. The chip
places ``mcast_top`` only, but the tile has views of its own, so both levels
are described here. The behaviour is given in the Specification and every
port and register in the Interface note. These notes give what the chip must
provide around the block and the figures that the block's runs gave.

These notes describe release 1.6. It is release 1.1's layout with one
functional ECO at each level, which carries release 1.2's tail-flit change
and holds each ready output low while the logic behind it is in reset (see
Resets). Release 1.4, at commit 03b2d65, is the previous release. At the
ports release 1.6 differs from it only in the fall of the ready outputs with
``rst_n``. The figures come from the runs of release 1.6 (record Run v1.6,
the release) unless a figure names an older run.
Final netlist means the netlist of a level's last ECO stage throughout these
notes.

The project's own checks passed in run v1.1: scan shift, scan mode, BIST and
the reset cases in simulation, the clock report, flat timing, and the cell
flavour and floorplan figures. The views were read back on run v1.1's build
(``make handoff-readback``). The SRAMs have typical-only views, so every
figure that passes through them is an estimate (see SRAM views).

Outline and pins
----------------

The coordinates are pin centres in um from the lower left corner of the die.
The figures of this section, the tile places and link buffers included, were
read from the final DEF of each level in run top_58 (commit 3e2315d), and the
ECO stage's DEFs of run v1.0 give the same.

========== ======================== =========== ==================== =================================
Level      Die                      Core margin Signal pins          Supply pins
========== ======================== =========== ==================== =================================
mcast_tile 67.23 x 67.23 um         0.81 um     M5 south, M3 and M5  M6 straps, 5.4 um pitch
           (core 65.61 um)                      north
mcast_top  585.36 x 173.34 um       1.08 um     M5 south and north,  M9 straps, VSS and VDD pairs at
           (3.38:1)                             M4 west              6.25 um
========== ======================== =========== ==================== =================================

Every signal pin is 0.192 um deep and stands on a routing track at the die
edge. Pins on M4 and M5 are 0.024 um wide and those on M3 0.018 um. The top
routes signals up to M7 and keeps M8 and M9 for its supply straps. The tile
routes up to M6. The top has no pins on its east edge, and the tile none on
its west and east edges.

Top, north edge
~~~~~~~~~~~~~~~

The 2,496 core-link pins are on M5. Each stands on the nearest free M5 track
above the pin of the same bit on its tile. Of the 1,248 tile pins on M5, 1,176
have the top's pin straight above them and the rest one track (0.048 um) to
the side. Above a tile pin on M3 the top's pin lies within 0.069 um of it.
Neighbouring pins are mostly 0.192 or 0.24 um apart (0.21 um on average).

Each core has 156 pins. From the west end of its half they are ``link_data``
(144 bits, bit 0 first), ``link_bytes`` (5), ``link_tag`` (3),
``link_valid``, ``link_last``, ``link_ready`` and ``link_credit``. Core
2\ *k* is over the west half of tile *k* and core 2\ *k*\ +1 over the east
half. Every tile stands upright (R0, none mirrored) at a multiple of
0.144 um, because only there do both its M3 and its M5 pins fall on the
top's tracks. A tile's origin is its lower left corner. The channels between
tiles are 6.354 um between tiles 0 and 1 and between tiles 6 and 7, and
6.498 um elsewhere.

==== ================= =========== ============================ ============================
Tile Origin            Orientation West half                    East half
==== ================= =========== ============================ ============================
0    1.152, 102.600    R0          core 0, 1.740 to 34.188      core 1, 35.388 to 67.740
1    74.736, 102.600   R0          core 2, 75.324 to 107.772    core 3, 108.972 to 141.324
2    148.464, 102.600  R0          core 4, 149.052 to 181.500   core 5, 182.700 to 215.052
3    222.192, 102.600  R0          core 6, 222.780 to 255.228   core 7, 256.428 to 288.780
4    295.920, 102.600  R0          core 8, 296.508 to 328.956   core 9, 330.156 to 362.508
5    369.648, 102.600  R0          core 10, 370.236 to 402.684  core 11, 403.884 to 436.236
6    443.376, 102.600  R0          core 12, 443.964 to 476.412  core 13, 477.612 to 509.964
7    516.960, 102.600  R0          core 14, 517.548 to 549.996  core 15, 551.196 to 583.548
==== ================= =========== ============================ ============================

Every link port has a ``BUFx2_ASAP7_75t_R`` of its own
(``port_buffer_<port>``) in a band of 2.43 um between the tile row, whose top
edge is at y = 169.83, and the top of the core at 172.26. The lower 1.35 um of
the band is kept free of rows over the tiles, and the 2,496 buffers stand in
the four rows above it (y = 171.18 to 172.26), 618 to 630 a row. Each buffer
lies within 0.27 um in x of its pin.

Top, south edge
~~~~~~~~~~~~~~~

240 pins on M5 at a 0.384 um pitch, with ``clk`` at the centre of the edge.

============================= ===== ======================
Pins                          Count x
============================= ===== ======================
``s_axi_*``, in name order    106   251.196 to 291.516
``axi_phase``                 1     291.900
``rst_n``                     1     292.284
``clk``                       1     292.668
``act_valid``                 1     293.052
``act_ready``                 1     293.436
``act_last``                  1     293.820
``act_data[0]`` to ``[127]``  128   294.204 to 342.972
============================= ===== ======================

Top, west edge
~~~~~~~~~~~~~~

103 pins on M4 at a 0.48 um pitch.

============================= ===== ======================
Pins                          Count y
============================= ===== ======================
``tck``                       1     26.796
``tms``                       1     27.276
``tdi``                       1     27.756
``tdo``                       1     28.236
``tdo_en``                    1     28.716
``trst_n``                    1     29.196
``scan_en``                   1     29.676
``scan_in[0]`` to ``[47]``    48    30.156 to 52.716
``scan_out[0]`` to ``[47]``   48    53.196 to 75.756
============================= ===== ======================

Tile, south edge
~~~~~~~~~~~~~~~~

175 pins on M5, mostly 0.384 um apart (0.38 um on average). They skip the
tracks under the M5 supply straps.

=================================== ===== ======================
Pins                                Count x
=================================== ===== ======================
``scan_in[0]`` to ``[5]``           6     0.684 to 2.604
``scan_en``                         1     2.940
``pkt_free[0]``, ``credit_err[0]``  2     3.324, 3.948
``pkt_valid``, ``pkt_last``         2     4.092, 4.476
``pkt_mask``, ``pkt_tag``           5     4.860 to 6.348
``pkt_count``, ``pkt_bitmap``       21    6.732 to 14.748
``pkt_values[0]`` to ``[49]``       50    14.796 to 33.228
``clk``                             1     33.612
``pkt_values[50]`` to ``[63]``      14    33.996 to 38.892
``rst_n``                           1     39.276
``pkt_values[64]`` to ``[127]``     64    39.660 to 63.516
``pkt_free[1]``, ``credit_err[1]``  2     63.900, 64.284
``scan_out[0]`` to ``[5]``          6     64.668 to 66.540
=================================== ===== ======================

Tile, north edge
~~~~~~~~~~~~~~~~

312 pins in the order given for the top's north edge, alternating between M5
and M3. Counting from ``link_data`` bit 0 of each half, the even pins are on
M5 and the odd pins on M3, so each layer has a pin about every 0.42 um and
neighbouring pins stand about 0.21 um apart.

===================== ===== ==================== ===================================
Port                  Count x                    ``link_ready`` (M5),
                                                 ``link_credit`` (M3)
===================== ===== ==================== ===================================
Core 0 (west half)    156   0.588 to 33.021      32.796, 33.021
Core 1 (east half)    156   34.236 to 66.609     66.396, 66.609
===================== ===== ==================== ===================================

Port budgets
------------

A budget is the time that the chip may take outside the block, counted from
the mean clock arrival at the block's port registers. Every port also has a
minimum external delay of 0, so each side meets hold on its own. Inputs are
timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with a load of 5 fF.
The chip must stay within these budgets, drives and loads, or time the ports
again with the block's views.

.. list-table:: Top (``mcast_top``), external delay in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - ``func``, ``capture``, ``bist``
     - ``shift``
     - Reference
   * - ``act_valid``, ``act_data``, ``act_last``, ``act_ready``
     - 360
     - 3,000
     - ``clk``
   * - ``link_credit`` and the ``link_*`` outputs
     - 450
     - 3,000
     - ``clk``
   * - ``s_axi_*``
     - 820
     - 3,000
     - ``axi_clk``, ``clk`` in shift
   * - ``axi_phase``, ``scan_in``, ``scan_out``
     - 272.7 (30%)
     - 3,000
     - ``clk``
   * - ``scan_en``
     - held at 0
     - 3,000
     - ``clk``
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 6,000
     - 6,000
     - ``tck``
   * - ``rst_n``, ``trst_n``
     - asynchronous
     - asynchronous
     - none

``rst_n`` and ``trst_n`` are not timed against a clock. The block keeps its
own path from each of them under one core period (909 ps) and has no hold
check on them. The same bound of 909 ps holds from ``rst_n`` to the ready
outputs (``act_ready``, ``link_ready``, ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready``), which fall with it. The path runs through the reset
synchronizer's clear arc, which a timer traces only with preset and clear
arcs enabled, so ``make flat-timing`` checks it that way on both final
netlists. The ready outputs fall at most 822.0 ps after ``rst_n`` at SS, the
latest at ``link_ready[15]`` (run dev-tc2).

The tile's budgets are shared out with the top, so that the two levels add up
to one core period less the setup uncertainty (see the Specification, section
Port budgets of the tile). The tile uses the same figures in every mode, with
``clk`` at 10 ns in ``shift``.

.. list-table:: Tile (``mcast_tile``), external delay in ps
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Budget
   * - ``pkt_last``, ``pkt_bitmap``, ``pkt_count``, ``pkt_values``,
       ``pkt_tag``
     - 650
   * - ``pkt_valid``, ``pkt_mask``
     - 500
   * - ``pkt_free``, ``credit_err``
     - 700
   * - ``rst_n``
     - 400
   * - ``link_credit`` and the ``link_*`` outputs
     - 600
   * - ``scan_in``, ``scan_out``
     - 600
   * - ``scan_en``
     - 500 in ``shift``, held at 0 in ``func`` and ``capture``

Hold buffers
~~~~~~~~~~~~

The ECO stage, which runs on each level's routed database, aims at 15 ps of
hold at SS and FF in its own timing, and at 26 ps on the tiles' pins. It
gives an endpoint no more buffers than its setup slack allows with a margin
of 15 ps. It adds ``BUFx2_ASAP7_75t_R`` cells named ``eco_hold`` and a serial
number that the flow appends, each placed right ahead of the pin that it
delays, and a buffer named ``eco_port`` ahead of any load that the flow's
repairs left on an input port. In run v1.1 sign-off read the top's worst
hold at FF as -14.3 ps before the stage and +14.5 ps after it, so the
buffers must stay in any later change of the netlist. Run v1.1 placed these:

=========== ======= ===================================================
Level       Buffers Ahead of
=========== ======= ===================================================
mcast_tile  10      10 scan inputs (SI), one each; 6 data inputs that
                    lacked under 1 ps of the margin got none, for setup
mcast_top   103     49 SI pins, 11 data inputs of flops and the
                    ``s_axi_arready`` port, one each, the 16
                    ``link_credit`` pins of the tiles (41 buffers, 1 to
                    4 a pin), and one ``eco_port`` buffer on ``trst_n``
=========== ======= ===================================================

Release 1.6 changes both netlists by a functional ECO on these databases
(stage ``8_change``) and runs the hold stage again after it (``9_eco``). The
ECO's cells are named ``eco_change_`` with a kind and a serial number, and
the cells that its repair adds keep the flow's names. The second hold stage
put 107 more ``eco_hold`` buffers into the tile and none into the top (run
dev-4, records Functional ECO of release 1.2 and Ready outputs in reset,
release 1.6). Integration takes release 1.6's views from ``views/eco`` and
the rebuilt GDS and netlists of ``9_eco``.

Clocks
------

============= ======================================== ================ ================
Clock         Source                                   ``func``,        ``shift``
                                                       ``capture``,
                                                       ``bist``
============= ======================================== ================ ================
``clk``       Pin, south edge                          909 ps           10 ns
``axi_clk``   Clock gate on ``clk``, enabled by        1.818 ns         gate held open
              ``axi_phase``
``tck``       Pin, west edge, asynchronous to ``clk``  20 ns            20 ns
============= ======================================== ================ ================

The block was timed with 30 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the chip's jitter and the skew between the chip's
registers and the block's at each port. The mean clock arrival at the port
registers, which the budgets count from, was:

============= =========== =========== ===========
Clock         SS          TT          FF
============= =========== =========== ===========
``clk``       421.5 ps    305.6 ps    239.5 ps
``axi_clk``   417.1 ps    297.8 ps    230.4 ps
``tck``       216.1 ps    154.2 ps    118.4 ps
============= =========== =========== ===========

These are sign-off's port skew figures in ``func`` from run v1.1. In run
v1.0 (release 1.0) ``clk`` arrived at 475.7 ps at SS.

Tile clocks
~~~~~~~~~~~

Each tile's ``clk`` pin is driven through a ``BUFx4_ASAP7_75t_R`` of its own
between the pin and the branch of the top's tree that feeds it. The buffer is
named ``tile_clock_delay_``\ *N* followed by a serial number that the flow
appends (``tile_clock_delay_08720`` for tile 0 in run v1.1). Without it
the first route of run top_58 clocked the tiles' flops 37 to 68 ps ahead of
the top's, beyond the allowance of 45.5 ps. In that run the buffer added
about 35 ps at SS. In run v1.1 the placer put the buffers 2.2 to 11.1 um
below the tiles, within 2.4 um in x of the pin except at tile 3 (22.5 um to
the side) and tile 4 (10.2 um).

The clock report of run v1.1 on the ECO stage's netlists gives the mean
arrival at the tiles' flops against the mean of the top's own 5,198 flops,
in ps:

============= ========== ========== ==========
Flops         SS         TT         FF
============= ========== ========== ==========
Top, mean     420.3      304.0      237.7
Top, skew     45.7       34.9       33.6
``u_tile_0``  +14.5      +11.0      +8.6
``u_tile_1``  +11.4      +7.3       +4.8
``u_tile_2``  +14.3      +4.9       -0.1
``u_tile_3``  +42.8      +31.3      +24.1
``u_tile_4``  +13.7      +5.1       +0.7
``u_tile_5``  +7.4       -0.1       -3.6
``u_tile_6``  +21.4      +14.5      +10.5
``u_tile_7``  +24.5      +18.3      +14.4
============= ========== ========== ==========

A positive figure means that the tile's flops are clocked later than the
top's. In run v1.1 every tile lies 7.4 to 42.8 ps after the top at SS,
within the allowance. Tile 3, whose clock buffer sits farthest from its pin,
is 2.7 ps inside it. In the same run the tile pins see ``clk`` at 218.5 to
250.7 ps at SS, and a tile's own tree adds 207 to 212 ps from its pin to the
mean of its flops, with about 11 ps of skew. The tile's own clock report in
run v1.1 gives its flops a mean arrival of 240.1 ps at SS, 165.3 ps at TT and
123.7 ps at FF.

``axi_phase``
~~~~~~~~~~~~~

The block has no AXI clock input. The chip's clock controller divides the
core clock for its 550 MHz fabric and gives the block that divider's phase on
``axi_phase``, high in the core cycle that ends with a rising edge of the
fabric clock. The block's clock gate passes exactly those ``clk`` pulses, so
``axi_clk`` rises with the fabric clock. The AXI registers also commit a write
in the ``clk`` domain in the cycle in which ``axi_phase`` is high. The clock
controller must therefore guarantee the following.

* ``axi_phase`` comes from a ``clk`` register of the divider and meets the
  272.7 ps budget in ``func``, ``capture`` and ``bist``.
* It alternates in every ``clk`` cycle while the fabric clock runs. It is
  never high in two cycles in a row, which would give ``axi_clk`` an edge at
  the core rate, and never low in two cycles in a row, which would drop an
  edge that the fabric sees.
* It keeps alternating while ``rst_n`` is low and for 6 ``clk`` cycles after
  ``rst_n`` rises. The AXI flops reset synchronously and need at least two
  ``axi_clk`` edges in reset.
* It alternates in at-speed capture too, where ``axi_clk`` runs at 550 MHz
  from it. In shift it is free, because ``scan_en`` holds every gate open.
* The fabric clock is balanced against the mean arrival of ``axi_clk`` at the
  AXI port registers given above.

Resets
------

The block has two reset inputs. The tiles take the top's synchronized reset
on their own ``rst_n`` and have none from the chip.

============ ============================ ================ ==========================================
Reset        Reaches                      Asserted         Released
============ ============================ ================ ==========================================
``rst_n``    Core and AXI domains, the    Asynchronously   At the 6th ``clk`` edge after ``rst_n``
             tiles, the test control      in the           rises, through ``u_reset_sync`` (two
             register                     synchronizer     synchronizing and four stretching stages,
                                          and at the ready left out of scan). ``link_ready`` rises
                                          outputs,         16 cycles later.
                                          synchronously
                                          in every
                                          control flop
``trst_n``   TAP flops, and the test      Asynchronously   Asynchronously at the TAP. The core sees
             control register through a                    it through a two-stage synchronizer that
             two-stage synchronizer                        ``rst_n`` does not clear.
============ ============================ ================ ==========================================

At power-on the chip must apply the resets in this order.

1. Assert ``rst_n`` and ``trst_n`` with the chip's power-on reset. ``clk``
   must run and ``axi_phase`` alternate, and ``rst_n`` stays low for at least
   2 ``clk`` cycles.
2. Release ``rst_n``.
3. Keep ``trst_n`` low until at least 10 ``clk`` cycles after ``rst_n`` rises,
   then release it with ``tms`` high. In mission mode ``trst_n`` may stay low,
   which keeps the TAP in Test-Logic-Reset and test mode and BIST off.
4. Software then follows the Specification, section Restart after ``rst_n``.

``trst_n`` must come with power-on reset, because an unreset TAP holds random
values and drives ``tdo`` and ``tdo_en`` unknown. The core takes the TAP's
selections only once it has seen ``trst_n`` low after the synchronized reset
was released. After a later ``rst_n`` alone, ``trst_n`` must be pulsed low for
at least 3 ``clk`` cycles before a test can select scan mode or BIST. Until
then a BIST request is ignored, not refused.

Each reset alone in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_n`` alone
     - ``trst_n`` alone
   * - Ingress
     - ``act_ready`` falls with ``rst_n``, without waiting for a ``clk``
       edge (see Port budgets). The tile being taken in is lost with any
       groups held in the ingress stages, and the activation buffer restarts
       at the first group of a layer tile, never within the interrupted one
     - No effect
   * - Stored tiles and packets in flight
     - Lost. Both sets are EMPTY with counts 0, and the next tile has tag 0
     - Kept, unless BIST was active
   * - Core links
     - ``link_ready`` falls with ``rst_n``, without waiting for a ``clk``
       edge, and ``link_valid`` is low by the 2nd ``clk`` edge. Credits are
       dropped, and the cores discard their partial tiles and any flit sent
       after the fall (Core links, rule 5)
     - No effect
   * - AXI4-Lite
     - The ready outputs fall with ``rst_n``, without waiting for an
       ``axi_clk`` edge, and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
       by the 2nd ``axi_clk`` edge. No request is taken after the ready
       outputs fall, and a response that the fabric has not taken when its
       valid falls is lost. A request held valid through the release is
       taken at the first ``axi_clk`` edge after it, 9 or 10 ``clk`` edges
       after ``rst_n`` rises
     - No effect
   * - Registers
     - Reset values
     - Kept
   * - TAP and test control register
     - The TAP keeps its state, but test mode and BIST selection read 0 until
       ``trst_n`` is pulsed again
     - Test-Logic-Reset with IDCODE. Test mode and BIST selection fall
   * - A BIST run
     - Cut short. The BIST flags clear and ``ERROR.CONTENTS_LOST`` reads 0
     - Ended. Both sets are EMPTY, done stays 0 and
       ``ERROR.CONTENTS_LOST`` is set
   * - Simulated
     - Bench runs ``+test=reset`` (twice mid-traffic, once in each
       ``axi_phase``, with AXI requests held through the release and link
       credits offered while ``link_ready`` is low) and ``+test=tap`` (during
       a BIST run), and the reset bench from all unknown, on RTL,
       synthesized and final netlists in run v1.1
     - ``+test=tap``, during a BIST run only. ``trst_n`` during functional
       traffic is not simulated

The AXI fabric must not reset the block with a transfer outstanding unless it
also resets its own side.

Core links
----------

Each core link has 450 ps outside the block on its outputs and on
``link_credit``, for the NoC repeaters. The core must keep these rules.

1. ``link_ready`` is low while the tile is in reset and rises 16 cycles after
   that reset ends, 22 ``clk`` edges after ``rst_n`` rises. Both links of a
   tile rise together.
2. On each rise of ``link_ready`` the core returns its buffer depth as
   ``link_credit`` pulses, at most one a cycle. A pulse counts only in a cycle
   in which ``link_ready`` is high at the block's pin, the cycle of the rise
   included.
3. After that the core returns one pulse for each flit slot that it frees.
4. A flit arrives only with ``link_valid``, and the block sends one only
   against a credit. The core must take every flit. ``link_data``,
   ``link_bytes``, ``link_last`` and ``link_tag`` are undefined until the
   first ``link_valid`` and are read only with it.
5. When ``link_ready`` falls, the core discards the flits it holds, any flit
   that ``link_valid`` still carries after the fall, and the credit pulses it
   has not yet sent, returns no credit for them, and ends any partial layer
   tile. It then waits for the next rise and starts again at rule 2.

The core's buffer must hold at most 31 flits, because the block's counter
holds 31 and a pulse beyond it is lost and sets the core's ``LINK_ERR`` bit. A
``link_credit`` pulse lets a waiting flit onto ``link_data`` 3 cycles later.
A core that returns each credit one cycle after it takes the flit therefore
needs at least 4 flits of buffer for one flit a cycle, plus one for each
register stage that the link adds in either direction. The link's round trip,
from ``link_ready`` at the block's pin to the core and from a credit at the
core back to the pin, must be shorter than 16 cycles, so that the core has
stopped sending credits before ``link_ready`` rises again.

A core whose link stalls holds back each layer tile addressed to it, with it
the other cores of that tile's mask, and in the end the ingress. ``STALL[n]``
shows which core it was.

Note that hold on ``link_credit`` is the tightest across a tile boundary.
Flat timing of both final netlists in run v1.1 passes hold in ``func`` by
37.87 ps at SS and 14.85 ps at FF, and the worst path across a tile boundary
has 35.89 ps at FF, from ``link_credit[3]`` into ``u_tile_1``, with the
minimum external delay of 0. That margin rests on the 1 to 4 buffers that the
ECO stage put ahead of each tile's ``link_credit`` pins (see Hold buffers).

Activation buffer and AXI fabric
--------------------------------

The activation buffer abuts the south edge and has 360 ps outside the block.
``act_ready`` comes from a register, apart from its fall with ``rst_n`` (see
Resets), and a group is taken at an edge at which ``act_valid`` and
``act_ready`` are both high. The activation buffer must expect ``act_ready``
low inside a layer tile as well as between tiles. Inside a tile it falls when
``CTRL.ENABLE`` is cleared, and while a tile's first packet waits for its set
because the root has stopped the reader in the last reads of that set. The
AXI4-Lite slave is sampled and driven only at ``axi_clk`` edges, with 820 ps
outside the block, apart from the fall of its ready outputs with ``rst_n``.
The registers, the ingress rules and the outcomes where requests meet are in
the Interface note.

Power and bumps
---------------

The block is fed from a 50 um bump array centred on its outline, with VDD and
VSS bumps alternating in a checkerboard. The M8 and M9 straps run in VSS and
VDD pairs at 6.25 um, an eighth of the bump pitch, 1.6 um wide with 1.2 um
between the two straps of a pair, so that every pad covers two straps of its
own rail. The chip's bump map must match the sites below, which follow from
the die size. ``make top-sources`` writes the feed points from the same rule
into the top's sign-off configuration.

======================== ===================================================
Item                     Value (outline of runs top_58 and v1.0)
======================== ===================================================
Pitch                    50 um
Sites                    12 columns by 4 rows, 24 VDD and 24 VSS
Site (*i*, *j*)          x = 17.68 + 50 *i*, y = 11.67 + 50 *j*
                         (*i* = 0 to 11, *j* = 0 to 3)
Rail                     VDD where *i* + *j* is even, VSS elsewhere
Pad                      16 um
Feed points              240 a rail, on the two M9 straps of the rail that
                         lie wholly under each pad, five on each strap at
                         3.6 um steps
======================== ===================================================

Sign-off holds each rail ideal at its feed points and takes the static drop
of the block alone. The drop of the bumps, the package and the chip's grid
comes on top of the figures below.

Peak load is a full-density broadcast to every core with no backpressure,
taken over the window of the bench's workload run in which one set fills
while the other drains: 586.585 to 2915.275 ns, 2,559 cycles, which leaves
out reset, start-up, the first fill and the last drain. Over that window the
top draws 103.94 mW at TT (0.7 V) in release 1.6 (runs dev-so-tile and
dev-so-top-rel, record Run v1.6, the release), an estimate because of the
SRAMs. Both rails then carry about 148 mA (103.94 mW at 0.7 V). The split
below is taken from the top's power report of run dev-so-top-rel:

=========================== ======= ==============================================
Part                        mW      Source
=========================== ======= ==============================================
Eight tiles                 46.60   5.825 mW each, the tile's own figure over the
                                    window in run dev-so-tile, which sign-off
                                    takes for each tile
Six SRAMs, estimate         30.58   18.98 mW from their typical Liberty views and
                                    11.6 mW that sign-off adds for the active
                                    macros (2.5 mW a 256x128, 0.8 mW a 256x32)
Top's own cells             26.76   Power report, all other instances
Total, estimate             103.94
=========================== ======= ==============================================

The limit is 3% static drop per rail at 1.25 times the peak load, which is
2.4% at the peak load itself. The two levels' drops add, and the 2.4% is
shared out as 0.5% for the tile and 1.9% for the top. The sums below add the
worst point of each level, wherever they lie.

============================ ================ ================ ============================
Drop at the peak load        VDD              VSS              Run
============================ ================ ================ ============================
Tile (share 0.5%)            0.266%, 1.87 mV  0.295%, 2.07 mV  dev-so-tile
Top (share 1.9%), estimate   1.018%, 7.13 mV  1.025%, 7.18 mV  dev-so-top-rel
Sum (limit 2.4%), estimate   1.285%, 9.00 mV  1.320%, 9.25 mV  dev-so-tile, dev-so-top-rel
Sum x 1.25 (limit 3%)        1.606%           1.651%           dev-so-tile, dev-so-top-rel
============================ ================ ================ ============================

The tile is fed over its M6 straps, where the top's M7 straps land on it.

Test
----

Scan
~~~~

The design is full scan with the kit's scan flops, stitched in placement
order, with a lockup latch wherever a chain enters a tile or changes clock
branch. The flops left out of the chains are the TAP, the test control
register, the reset synchronizer and the synchronizers that feed the test
control register, because they hold test mode through the shift. Run v1.1
stitched these chains:

=========== ====== ====================================== =============================
Level       Chains Flops a chain                          Lockup latches
=========== ====== ====================================== =============================
mcast_tile  6      750                                    29, 4 or 5 a chain
mcast_top   48     857 to 858, a top segment of 107 or    one at each tile entry, 2 in
                   108 and one tile chain                 the top segments
=========== ====== ====================================== =============================

Top chain *i* runs from ``scan_in[i]`` through its top segment and a lockup
latch into chain *i* mod 6 of ``u_tile_``\ *i*/6, and leaves at
``scan_out[i]``. In run v1.1, 3 top chains hold 857 flops and 45 hold 858,
and each of the 6 tile chains holds 750. The order of every chain, the
clock of each cell and the polarity at each cell are in the chain definitions
in the hand-off views. The polarity matters because every scan flop drives the
chain from its inverting output.

The scan test protocol, with its setup, the stuck-at and launch-off-capture
sequences and the constants that the setup leaves, is given in the
Specification (section Production test). In short:

1. Run ``test_setup``: ``rst_n`` and ``trst_n`` low, ``rst_n`` released
   while ``trst_n`` stays low, SCAN_MODE loaded through the TAP, three
   ``clk`` cycles. It takes 72 cycles of 10 ns.
2. Stop ``tck`` and hold ``rst_n`` and ``trst_n`` high to the end of the test.
3. Shift with ``scan_en`` high and ``clk`` at 100 MHz. 858 shifts load every
   chain, and the unload of one pattern overlaps the load of the next.
4. Lower ``scan_en`` for one 10 ns cycle at least, then give one capture
   pulse (stuck-at, outputs strobed before it) or a launch and a capture
   pulse 909 ps apart (transition), with ``axi_phase`` as the pattern gives
   it for each pulse.
5. Raise ``scan_en`` and unload.

Outside scan test ``scan_en`` must be held low. The change of ``scan_en``
between shift and capture is timed in the top's ``shift`` mode, where the
port is free.

Production patterns
~~~~~~~~~~~~~~~~~~~

The patterns come from the project's own ATPG on the final netlists, with
the top read flat. ``make test-eco`` runs the setup simulation, the ATPG of
the top and of the tile, the pattern simulation of every pattern on the
final top netlist, the checks of a sample of the fault classes and the STIL
writer, and ``make handoff-test`` puts the results into
``build/top/views_eco/test``:

=============================== ===========================================================
File                            Contents
=============================== ===========================================================
``mcast_top.stil``              The patterns in STIL (IEEE 1450-1999), with the procedures
                                ``test_setup``, ``load_unload``, ``capture_stuck``,
                                ``capture_transition``, ``capture_memory`` and
                                ``capture_memory_transition``
``mcast_top_patterns.txt``      The same patterns in the project's text form, one line per
                                load and unload string
``mcast_top_faults.tsv``        Every fault of the flat top with its class
``mcast_top_coverage.rpt``      Coverage by class and by unit
``mcast_tile_faults.tsv``,      The same for the tile alone, for reference
``mcast_tile_coverage.rpt``
``mcast_top_test_summary.txt``  The coverage summary, also committed in ``views/eco``
=============================== ===========================================================

A load or unload string gives one character per shift cycle. Character *k*
of a load is driven on ``scan_in`` before shift edge *k* + 1, so character 0
ends nearest ``scan_out``, and character *k* of an unload is strobed on
``scan_out`` before unload edge *k* + 1. X in an unload is not compared. Every
inversion along a chain is already folded into the strings. A fault line
gives the fault's number, its model (``sa0``, ``sa1``, ``str``, ``stf``),
its pin, its class and the first pattern that detects it. The classes are
listed in the Specification, section Production test.

The figures of the set, from run test-2 (``make atpg`` at both levels on
release 1.2's final netlists, record Production test of release 1.4):

=================================== ========================= ======================
Figure                              Flat top                  Tile alone
=================================== ========================= ======================
Faults, each model (collapsed)      1,193,734 (stuck-at       116,692
                                    941,605)
Stuck-at test and fault coverage    99.25% and 93.59%         99.80% and 93.83%
Stuck-at patterns                   2,090 and 149 memory      445 and 3 memory
Transition test and fault coverage  90.16% and 69.25%         91.39% and 69.63%
Transition patterns                 8,053 and 366 memory      1,358 and 46 memory
Transition faults on scan-only pins 195,686, outside the      20,126
                                    test coverage
Faults untestable under the         43,448 transition, 93     7,070 transition
protocol (AP), inside the test      stuck-at
coverage
Test time at 100 MHz shift          9,174,318 cycles,
                                    91.6 ms
Data volume                         885,734,526 bits
                                    (110.7 MB) of loads,
                                    expected unloads, inputs,
                                    ``axi_phase`` and strobed
                                    outputs
=================================== ========================= ======================

A stuck-at pattern takes one capture cycle, a transition pattern three (the
dead cycle, launch and capture) and a memory pattern of either kind five (the
dead cycle and four pulses), and the last unload adds 858 cycles. The memory
patterns assume that the SRAMs behave as the testbench's models, in which a
write replaces the word and a read returns the old word (Specification,
Production test). A tester fail on a bit that a memory pattern reads is first
checked against that assumption.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- over all six macros in parallel at the core clock and
keeps a pass flag for each macro and a done flag. A macro has failed when done
reads 1 and its pass flag 0. The instructions are in the TAP instruction list
of the Interface note.

1. Bring the block out of reset with ``clk`` at 909 ps, ``axi_phase``
   alternating and ``scan_en`` low, and reset the TAP after the last
   ``rst_n`` (see Resets). SCAN_MODE must be 0.
2. Clear ``CTRL.ENABLE`` and let the traffic drain, so that both sets read
   EMPTY in ``STATUS`` and ``act_ready`` is low. A set still reads EMPTY while
   the first groups of a tile taken for it are in the ingress stages. A group
   can be taken at the edge after the handshake of the write that clears
   ENABLE, and its set turns FILLING three edges later, so STATUS must be read
   only after that write's response, which puts the read's handshake at least
   six ``clk`` edges after the write's. A start at any other time is refused.
3. Load BIST_START with 1. ``bist_active`` (``STATUS[6]``) is set at the
   third ``clk`` edge after the Update-DR edge, 2 to 3 ``clk`` cycles after
   it, or one edge later when the update meets the synchronizer's setup
   window.
4. Done rises exactly 2,564 ``clk`` cycles after ``bist_active`` (2.33 us at
   1.1 GHz) and is seen by a BIST_STATUS capture at the fourth rising
   ``tck`` edge after it rises, not at the third. Read BIST_STATUS after
   that, or poll it until done reads 1.
5. Load BIST_START with 0 to end the run. Both sets are then EMPTY. Clear
   ``ERROR.CONTENTS_LOST`` before traffic starts again.

BIST_STATUS reads {refused, done, pass flags 5 to 0} and shifts out pass
flag 0 first. ``STATUS[13:8]`` holds the same flags.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - BIST_STATUS, bits 7 to 0
     - ``STATUS`` done, active
     - ``ERROR``
   * - Run finished, every macro good
     - 0111 1111
     - 1, 1
     - 0
   * - The same after BIST_START is loaded with 0
     - 0111 1111
     - 1, 0
     - CONTENTS_LOST
   * - Run finished, one macro bad
     - its pass flag 0
     - 1, 1
     - 0
   * - Start refused (enable set, ``act_ready`` high, a set not EMPTY, a
       tile still in the ingress stages, or test mode set)
     - bit 7 set, the rest kept
     - kept
     - BIST_REFUSED
   * - Run cut short by ``trst_n``
     - 0000 0000
     - 0, 0
     - CONTENTS_LOST
   * - Run cut short by ``rst_n``
     - 0000 0000
     - 0, 0
     - 0
   * - Request after ``rst_n`` with no TAP reset since
     - 0000 0000
     - 0, 0
     - 0

===== ========================== ===================
Flag  Macro                      Instance
===== ========================== ===================
0     Set 0, value bank 0        ``u_set0_value0``
1     Set 0, value bank 1        ``u_set0_value1``
2     Set 0, bitmap              ``u_set0_bitmap``
3     Set 1, value bank 0        ``u_set1_value0``
4     Set 1, value bank 1        ``u_set1_value1``
5     Set 1, bitmap              ``u_set1_bitmap``
===== ========================== ===================

BIST through the TAP passed on the final top netlist with no fault and with a
stuck cell in each macro in turn, at 0 and at 1, each fault dropping its own
flag only (13 runs, run v1.1). The refused start, the runs cut short and
a request without a TAP reset are bench run ``+test=tap``, on RTL,
synthesized and final netlists (run v1.1). The SRAM models in these runs
are behavioural, so they do not show that the march meets timing with real
macros.

SRAM views
----------

The six macros (``fakeram_256x128`` and ``fakeram7_256x32``) have an abstract
layout view and one typical Liberty view each. Sign-off uses the typical view
at every corner with 10% of derate either way. Every figure that passes
through them is therefore an estimate:

* the top's setup and hold slack on SRAM paths, in every mode
* the top's power and its IR drop (see Power and bumps)
* the arcs through the SRAMs in the top's Liberty views, which keep the paths
  through the tiles and SRAMs

Chip integration must time the block again, and run its power and IR drop
again, once views of the real macros exist at each corner.

Hand-off views
--------------

``make handoff LEVEL=mcast_tile`` and ``make handoff LEVEL=mcast_top`` write
the views of a level from its final routed database into
``build/<level>/views``, and ``make signoff`` does the same after the layout.
The text views that the level above reads for floorplan, timing and test are
committed in ``views/<level>/``:

=========================== ===================================================
View                        Contents
=========================== ===================================================
``<level>.lef``             Abstract with the outline, pins and obstructions
``<level>_{SS,TT,FF}.lib``  Timing at each corner
``<level>_<mode>.sdc``      Constraints of each mode (``func``, ``shift`` and
                            ``capture``, and ``bist`` at the top)
``<level>_chains.txt``      Scan chain definitions
=========================== ===================================================

``make views-commit`` copies these files from the build, and sign-off's
rebuilt check holds each committed file equal to the one just built. The final
netlist, the SPEF at SS, TT and FF and the GDS are rebuilt by ``make handoff``
and not committed. They follow from the routed database, which the repository
does not hold either, they are large (the top's GDS of run v1.1 is 94 MB),
and the extracted values differ in their last digits from one run to the
next, so a committed SPEF would never equal a rebuild. The top's GDS contains
the tiles.

The committed views were written from builds of this flow with the ECO
stage (the tile's at commit b603573, the top's at 7d3b42c), and in run v1.1
the rebuilt check of each level found every one of them equal to the view
just built.

Liberty
~~~~~~~

Each corner is written in a session of its own, with the standard cells, the
tile and the SRAMs of that corner only. The top's views keep the paths through
its tiles and SRAMs. The ports are written without a driving cell, because the
level above drives them itself and would otherwise count the driver twice. The
SRAMs have a typical view only, which every corner takes, so every arc through
an SRAM is an estimate.

SDC
~~~

Each mode's constraints are read onto the final netlist with the SS
parasitics and written back as plain SDC, with every Tcl variable resolved.
Values are in ps and fF, which the first command of each file sets. Each port
budget's reference pin is the register clock pin nearest the mean clock
arrival at SS. The SDC keeps the ``BUFx2_ASAP7_75t_R`` drivers and 5 fF loads
under which the block was timed. Modes with the same constraints give the same
file (the tile's ``func`` and ``capture``, the top's ``func`` and ``bist``).

Scan chain definitions
~~~~~~~~~~~~~~~~~~~~~~

The chain file is derived from the flow's chain list and checked against the
final netlist, which must follow each chain element by element from
``scan_in`` to ``scan_out``. Each chain has a header line and then one line
for each element in shift order, starting at position 0 at ``scan_in``:

.. code-block:: text

   chain N scan_in PORT scan_out PORT clock PORT length FLOPS lockups LATCHES scan_out_inverted 0|1
     POSITION flop|lockup CAPTURE INVERTED CELL INSTANCE
     POSITION segment INVERTED TILE chain N length FLOPS lockups LATCHES

``CAPTURE`` is ``rise`` or ``fall`` for a flop (the edge of the clock port
that it captures on) and ``high`` or ``low`` for a lockup latch (the phase in
which it is transparent). ``INVERTED`` is 1 when the element's scan input sees
the complement of the bit applied at ``scan_in``. Instance names are as in the
netlist, without escaping.

A ``segment`` line appears in the top's file only. It stands for a whole tile
chain, and its elements are listed under that chain number in the tile's chain
file. The length and lockup count in a top chain's header include its tile
chain. Top chain 0 of run v1.1, for example, ends as follows:

.. code-block:: text

   chain 0 scan_in scan_in[0] scan_out scan_out[0] clock clk length 858 lockups 6 scan_out_inverted 0
     ...
     108 flop rise 1 SDFHx1_ASAP7_75t_R u_test.u_bist.value_data[166]$_DFF_P_
     109 lockup low 0 DLLx1_ASAP7_75t_SL scan_lockup_tile_0
     110 segment 0 u_tile_0 chain 0 length 750 lockups 4
