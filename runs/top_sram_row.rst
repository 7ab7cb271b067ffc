Top SRAM row: turned against upright
====================================

The plan asks for a top of about 5:1, which only fits if the six SRAMs are
turned R90 or R270 into one row about 17 um high under the tiles. Turned, the
macros' M4 pin squares lie on a horizontal edge and their M4 supply stripes
run upright. We tried that row first and judged it at the first global route
on pin access, as the design review asked.

Setup
-----

The top RTL had not landed yet, so the trial ran on a stand-in netlist of the
final top's macros: the eight tiles (provisional abstract, 71.01 um square),
the six SRAMs, and a flop on every SRAM pin. The outline was 615.6 x 123.12 um
(5.0:1) with the row of six macros turned R270, pin edges facing north, centred
under the tiles. The M4 stripes were joined by M5 straps laid along every
second stripe pair (pdngen gave 55 via arrays a net on each value macro), so
the supply connection itself was in place before routing.

Results
-------

Global routing stopped before routing in every variant, at pin access::

    [ERROR DRT-0073] No access point for u_set0_bank0/addr_in[7] (fakeram_256x128).
    1218 pins have none (fakeram7_256x32/addr_in[0] E: 2, ...)

============================================ ============= ==================
Variant                                      M5 straps     SRAM pins without
                                                           an access point
============================================ ============= ==================
Turned, pins 12 nm off the M5 tracks         yes           642 of 642 [#]_
Turned, pins on the M5 tracks                no            642 of 642 [#]_
Turned, pins on the M5 and M4 tracks         yes           1218 of 1218
Turned, pins on the M5 and M4 tracks         no            1218 of 1218
Upright, pins facing the logic channels      yes           0 of 1218
============================================ ============= ==================

.. [#] The read data pins were left unconnected in these two runs, so only
   the inputs were checked.

Moving the macros onto the routing tracks and taking the straps away changed
nothing, so the failure is the via enclosure on the turned edge and not the
grid. Detailed routing, and with it the supply check at routing, was never
reached for the turned row.

Decision
--------

The SRAMs stand upright (R0 and MY) under the centre of the tile row. Each
value pair faces its own logic channel of 21.6 um, and the two bitmap macros
stand stacked with their pins towards the 32.4 um centre channel that holds
the reader under the root. The height is then the tile, a 10.8 um band for the
tree, the 84 um macros and a 6.48 um band for the writer, plus the core
margins. With the tile's first abstract (72.36 um square) the outline is
626.4 x 176.04 um, 3.56:1.

The 5:1 aspect of the specification is missed, with this cause. The trial
netlist was a stand-in for the final top, and the check that failed was pin
access of the SRAM macros alone, which the stand-in exercised in full.
