Tile placement, clock tree and routing
======================================

Two runs took the tile from synthesis to GDS with ``make finish RTL_AT=...``
(flow stages by the place-and-route tool, four threads). Timing below is at SS
in function, from the flow's extracted parasitics, unless a line says
otherwise.

Run tile-1: the input gate enable
---------------------------------

Placement met the clock under ideal clocks (+12.3 ps). After the clock tree
and routing, one endpoint failed: the enable of the input register's clock
gate.

::

    Startpoint: pkt_mask[1] (input port clocked by clk)
    Endpoint: u_input.u_data_gate.u_icg (rising clock gating-check end-point clocked by clk)
                          252.8  252.8   clock network delay (propagated)
                          650.0  902.8 ^ input external delay
                           17.1  922.8 ^ input77/Y (BUFx3_ASAP7_75t_SL)
                           12.0  934.8 v remap2063/Y (OAI21x1_ASAP7_75t_SL)
                           18.9  953.7 ^ remap2064/Y (NAND2x2_ASAP7_75t_SL)
                           91.0 1000.0   clock network delay (propagated)
                          -68.0  902.0   library setup time
                                 -53.2   slack (VIOLATED)

The gate's enable is ``(pkt_valid & |pkt_mask) | !rst_n``, taken straight from
the ports. Port budgets count from the mean clock arrival at the registers
(253 ps), but the gate's own clock pin sits near the root of the tree (91 ps),
so the enable has about 160 ps less than a register input, and the ICGx1 setup
is 68 ps at SS. The logic is only two gates deep, so neither synthesis nor
repair could recover it.

We gave ``pkt_valid`` and ``pkt_mask`` 500 ps outside in place of 650. The
top's level-2 registers sit under each tile pair, about 100 um from the pins,
which 500 ps still covers. The other way out is in the RTL: enable the input
register through its flops rather than through a clock gate fed from the
ports, or take the gate's enable from a register.

Run tile-2
----------

With the new budgets and the RTL of 5ee60f5, the tile closed.

================================ ============ ============
Figure                           tile-1       tile-2
================================ ============ ============
Placed WNS, ideal clocks         +12.3 ps     -17.0 ps
Placed TNS, ideal clocks         0            -31.2 ps
Routed WNS, SS func              -53.2 ps     +13.2 ps
Routed TNS, SS func              -53.2 ps     0
Hold WNS, SS func                +32.6 ps     +31.9 ps
Hold WNS, FF func                +6.1 ps      +11.8 ps
Global route overflow            1 track      1 track
Router violations                0            0
Cell area after routing          2,550 um²    2,489 um²
Wall time, synthesis to GDS      12.5 min     1.5 min
Peak memory                      0.82 GB      0.81 GB
================================ ============ ============

The wall times differ with the load of the machine; the tools' own steps took
under a minute in both runs, and most of the rest is the flow's make.

The worst placed path of tile-2 runs from ``u_input.in_count[0]`` to
``g_port[1].u_port.u_fifo.empty`` through 19 cells, three of them full adders
of the FIFO's fill count. Repair after the tree closed it, and the worst
routed endpoints are then the input register's D pins (+13.2 ps), whose
inputs carry 650 ps outside. The clock tree has 250 buffers in five levels
(279 in tile-1), built with ``set_wire_rc -clock -layer M5`` from BUFx12f,
BUFx8 and BUFx4. Repair after the tree added 121 buffers for setup and 410 for
hold, and repair after global routing 39 and 7 more.

What was not checked here
-------------------------

Timing in shift and capture and the port skew were left to the sign-off run
(see the sign-off record of the tile). Crosstalk is not modelled.
