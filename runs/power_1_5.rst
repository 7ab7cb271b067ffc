Power of release 1.5
====================

Release 1.5 was to recover power on release 1.4's routed databases, with the
logic, ports, pins, outline and both clock trees kept. The goals were the
tile at 4.51 mW, 5% below run v1.4's 4.7536 mW, and the top at 85.45 mW
(design review, P15). The power stage ``10_power`` brings the tile to
4.6967 mW and the top to 85.547 mW. Sign-off setup slack is unchanged in
the tile and 1.7 ps better at the top, and hold stays within 0.4 ps. The tile's goal was missed after three attempts, so
release 1.5 was not made. Release 1.4 stays the signed-off release, and the
stage stays behind ``make signoff-power``.

Results
-------

Power is sign-off's power check on the workload, at TT. Release 1.4 is run
v1.4, the power stage runs power-so-tile and power-so-top, the whole
sign-off of each power configuration (the top's in two parts, with
``rebuilt`` and ``faults`` run after the production test).

================================ ============ ============ ==========
Figure                           Release 1.4  Power stage  Goal
================================ ============ ============ ==========
Tile power                       4.7536 mW    4.6967 mW    4.51 mW
Top power                        88.564 mW    85.547 mW    85.45 mW
Top's own cells                  23.693 mW    21.053 mW
SRAMs (Liberty and added)        26.842 mW    26.921 mW
Tiles, eight                     38.029 mW    37.573 mW
Tile energy per packet           5.49 pJ      5.43 pJ
Tile setup at SS, hold at FF     +29.6, +14.5 +29.6, +14.5 +25, +10
Top setup at SS, hold at FF      +38.3, +14.5 +40.0, +14.2 +25, +10
Top energy on the workload       314.40 nJ    303.69 nJ
Tile SLVT cells                  1,099        557          at most 1,099
Top SLVT cells                   2,675        656          at most 2,675
================================ ============ ============ ==========

From the sign-off logs:

.. code-block:: text

   SIGNOFF OPEN mcast_tile_power (not signed off): 29 passed; open: goals
       fail power_mw: 4.6967 (at most 4.51) [open: ...]
   PASS  frozen       6 of 6 items passed            (top, cells_moved 117, all resized)
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  faults       23 of 23 items passed
   SIGNOFF PARTIAL mcast_top_power (not signed off): 28 passed; open: levels, goals
       fail power_mw: 85.547 (at most 85.45) [open: ...]

The top's own cells fell by 11.1%, twice the 5% that its goal assumes. The
top misses its goal by 0.097 mW because its tiles are 8 x 0.187 mW over the
tile goal that the top's goal was built on. The SRAMs' Liberty power rose by
0.08 mW, since their inputs now see slower slews where buffers went.

The stage
---------

``flow/common/power.tcl`` runs on each level's ``9_eco`` database and its
parasitics, in the functional mode:

- Every cell off the clock nets, other than registers, latches, clock gates
  and dont_touch port buffers, with at least the setup guard through it (35
  ps in the tile, 40 ps at the top), is tried at a higher threshold and at
  smaller sizes of its family, smallest and RVT first. An option stands if
  the paths through the cell keep the guard, the paths through its drivers
  and through the cells it drives keep what they had (or the guard), hold
  keeps 15 ps or what it had, and the output slew stays under 150 ps.
- Repair buffers go where their driver can take their loads (top only). A
  candidate needs 20 ps over both guards. The merged nets are judged on
  global routes, and a removal that loses more at its driver than the start
  parasitics had in hand is put back.
- Only changed cells move and only their nets are routed again, with every
  other cell locked. On the extracted routes, each endpoint must keep its
  start slack or the guard less 4 ps for rerouting, less 1 ps. A path under
  that gets its changed cells back, its removed buffers back, or, where
  neither lies on it, its worst-slewing cell one size up, at most twice.
- The ECO's own queries then time every mode at SS and FF, and
  ``scripts/power_check.py`` stops the stage if a worst slack falls more than
  1 ps or under the guard.

.. image:: ../doc/images/mcast_top_power.png
   :width: 600
   :alt: The top after the power stage, with the buffers put back in red

The top after the power stage (run power-top-4), drawn by
``scripts/eco_picture.py`` from the ``9_eco`` and ``10_power`` DEFs. Start
cells are grey and the 804 buffers put back are red. They lie along the
packet tree under the tiles and among the reader's and packer's cells
between the SRAMs, where most buffers were taken out.

Fixes, expected and measured
----------------------------

The expected gains come from estimate sessions on the ``9_eco`` databases
with run v1.4's activity (runs est-tile and est-top), made before the first
stage run. The estimates read the tile 1.6% above sign-off.

========================== ============================ =========== ============
Fix                        Cause in the breakdown       Expected    Measured
========================== ============================ =========== ============
Tile: threshold swaps      1,099 SLVT and 1,924 LVT     -0.07 mW    -0.057 mW
                           cells, 421 swapped by
                           release 1.2
Tile: smaller cells        240 cells above their        -0.01 mW    not used
                           smallest size on a light
                           load (0.092 mW)
Tile: repair buffers out   882 rebuffers (0.299 mW)     -0.04 mW at 16 of 181
                                                        most        candidates
Top: sizes and thresholds  1,842 upsized cells on       -1.2 mW     -2.634 mW
                           light loads, 5,980 LVT and   with        own cells,
                           SLVT cells                   buffers     together
Top: repair buffers out    14,547 repair buffers        up to -6.8
                           (7.57 mW)                    mW, timing
                                                        ignored
========================== ============================ =========== ============

Attempts
--------

=============== ================================== =====================================
Run             Change                             Outcome
=============== ================================== =====================================
power-tile-1    sizes and thresholds, 2,182 cells, rejected by the queries: setup 4.09 ps
                948 nets routed again              at ``residue[54]`` (func, SS), from a
                                                   detour the router made on an untouched
                                                   net (3.3 to 9.2 fF)
power-tile-2    thresholds alone, 1,716 cells      passes; 4.6967 mW
power-tile-3    sizes, thresholds and buffers, 16  rejected: setup 13.0 ps after two
                of 181 buffers out, reverts after  rounds of reverts
                routing
power-tile-4    thresholds alone, each endpoint    rejected: ``used[3]`` at 29.54 ps
                judged on the routed extraction    under its 30.00 ps floor, with no
                                                   changed cell on the path
power-tile-5    thresholds alone, with the         passes, 1,711 cells; 4.6967 mW
                neighbour guards
power-top-1     sizes, thresholds and buffers,     rejected: func SS 30.10 ps against
                flow constraints                   33.34, a scan input path through
                                                   downsized slew buffers
power-top-2     the same in the functional mode    passes; func SS 34.22 ps
power-top-3     with the neighbour guards          passes; 6,067 buffers out, 803 put
                                                   back, 11,241 cells changed; func SS
                                                   35.13 ps (34.34 before); 85.556 mW
                                                   (run power-so-top-p),
                                                   but its sign-off (run power-so-top-1)
                                                   fails ``electrical``: 84 pins on the
                                                   scan enable tree over the 320 ps slew
                                                   limit (364.5 ps)
power-top-4     the scan enable and test mode      passes; 5,644 buffers out, 804 put
                trees keep their cells and change  back, 10,861 cells changed; func SS
                threshold only                     33.68 ps; 85.547 mW, sign-off setup
                                                   +40.0 ps (run power-so-top)
=============== ================================== =====================================

Smaller cells change their pins, so their nets are routed again, and the
router then moves wires of nets that were not touched. In the tile that cost
more than smaller cells gain, so the tile takes threshold swaps alone. A
change can also hurt a path it does not lie on. In run power-tile-4 an
inverter off the path went from SLVT to RVT. Its slower slew passed through
an OA21 into the A input of a full adder on the path, whose carry output
takes the worst slew of its arcs, so the path through the carry input lost
2.1 ps (``used[3]``). A higher threshold can also raise a pin's capacitance
at the driver. The stage therefore guards the drivers and the loads of each
changed cell, and judges every endpoint again after routing.

The functional mode holds ``scan_en`` and test mode constant, so the stage
saw neither slack nor slew on their trees and took out 280 of their buffers
in run power-top-3. Sign-off limits slew in every mode, and 84 pins failed.
Since run power-top-4 the 919 cells of those trees keep their size and may
only change threshold.

What limits the tile
--------------------

The registers (2.090 mW) and the clock tree (0.643 mW) stay in this
release. With every other cell at its smallest RVT size and timing ignored
the estimate gives about 4.61 mW (run est-tile-bound), and taking out every
repair buffer with 60 ps of setup slack would gain about 0.04 mW more. The
4.51 mW goal cannot be reached without the registers or the clock tree. The
record Power of release 1.4 estimates a leaf-buffer change at about 0.08 mW
a tile.

Breakdown after the stage
-------------------------

From ``python3 scripts/power_breakdown.py compare`` on run v1.4's and the
power runs' folders with their netlists. The tile's units, in mW:

============  =======  ===========  =======
Unit          Rel 1.4  Power stage  Change
============  =======  ===========  =======
input         0.4721   0.4599       -0.0123
packet FIFOs  1.0583   1.0577       -0.0006
aligners      2.2851   2.2479       -0.0372
clock tree    0.6259   0.6259       0
port buffers  0.2729   0.2667       -0.0061
============  =======  ===========  =======

The top's own cells by unit, in mW:

================== =======  ===========  =======
Unit               Rel 1.4  Power stage  Change
================== =======  ===========  =======
tree level 2       4.2325   3.3511       -0.8813
tree level 1       2.2758   1.7413       -0.5345
packer             3.7940   3.3679       -0.4262
BIST               0.5398   0.3326       -0.2073
ingress            2.0368   1.8601       -0.1766
reader             2.1814   2.0128       -0.1686
root               1.8064   1.6688       -0.1376
clock tree         3.8345   3.8317       -0.0028
link-port buffers  1.5872   1.5848       -0.0025
all own cells      23.6930  21.0528      -2.6402
================== =======  ===========  =======

By kind at the top, 3,220 rebuffers (1.97 mW), 2,961 slew buffers (1.11 mW)
and 232 wire-length buffers (0.18 mW) went, and 804 were put back
(0.24 mW). The registers and the cells that now drive the merged nets take
0.39 mW more. The activity of all 58,346 common pins of the tile is
unchanged.

Production test and own checks
------------------------------

Run power-tc2 ran release 1.4's production test and own checks on the final
``10_power`` netlists (``make checks-power`` and ``make test-power`` on six
ATPG threads), and both passed:

- ATPG of the flat top: stuck-at test coverage 99.29% (``u_reader``
  97.29%), transition 90.69% with the AP faults counted against it, 10,527
  patterns (release 1.4: 99.25%, 97.28%, 90.16%, 10,658). The tile alone
  gives 99.80% and 91.39%, as before.
- Every pattern simulated on the power netlists with SRAM contents of X and
  of random data, 0 mismatches in both runs. 150 of 150 sampled faults
  caught, 40 of 40 undetectable faults proved. Test time 90.5 ms, 109.4 MB.
- Reset from all unknown, scan shift through 6 tile chains of 750 and 48 top
  chains of 857 to 858, test mode, 13 BIST runs, the clock report with
  ``u_tile_3`` inside its allowance, and the SLVT count (tile 557, top 656).
- Flat timing passes in every mode, but func setup at SS falls from +30.54
  to +9.35 ps, on the ``act_data`` inputs into
  ``u_ingress.group_zeros_quarter`` (105.0 ps on ``9_eco``). Two
  ``XNOR2x1`` cells of such a path became ``XNOR2x2`` RVT, which is smaller
  in the kit and 37 ps slower each. The top alone reads the input's
  reference clock 24 ps earlier than flat timing does, so the stage saw
  35.1 ps there. A later attempt should judge input paths with that offset
  or on the flat netlist. Flat hold is +14.91 ps at FF.
- ``make power-readback`` on run power-top-3's views (run power-rb) found
  every LEF pin's shapes in both GDS views and timed the top from the views
  alone at +35.5 ps setup (SS) and +15.0 ps hold (FF). It was not run again
  on run power-top-4's views.

Not checked
-----------

- The expected gains are estimates from OpenSTA with run v1.4's activity,
  not sign-off runs.
- Leakage at SS after the stage was not measured.
- No clock-tree change was tried (F5).
- ``make signoff-power`` was not run whole from a clean clone. Its steps ran
  one by one on one build, and the top's sign-off ran in two parts.
