Second full rebuild from a clean checkout
=========================================

Run release-2 is ``make signoff THREADS=8`` from a clean clone of commit
eb2a28a, with an empty build folder. It takes the four fixes that run
release-1 called for (``runs/release_1.rst``). The layout flow took about five
minutes a level, the tile's sign-off 15 minutes and the top's 49, of which DRC
took the last 14 and the mutants 35, side by side with other checks.

Sign-off
--------

Both whole runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS mcast_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mcast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` had no earlier figures to compare with. This run wrote them to
``runs/signoff.csv``, which later whole runs are held to. ``antenna`` is not
applicable because the kit has no antenna rules.

=============================== =================== ===================
Figure                          mcast_tile          mcast_top
=============================== =================== ===================
Cells, synthesized              9,665               17,301
Cells, placed                   11,746              37,185
Registers                       4,500               5,104
Die                             70.47 x 70.47 um    611.28 x 176.58 um
Worst setup slack (SS)          +17.1 ps            0.0 ps
Worst hold slack                +10.5 ps (FF)       +6.9 ps (shift, FF)
Clock latency, skew (SS)        239, 16.8 ps        499, 46.1 ps
Power on the workload           4.20 mW             83.4 mW (estimate)
Static IR drop                  0.25%               1.47% VDD, 1.00% VSS
                                                    (estimate)
DRC, router violations          0, 0                0, 0
Coverage, lines and branches    100%, 100%          100%, 100%
Mutants, all and control        100%, 90%           96.7%, 100%
=============================== =================== ===================

The top's setup slack of 0.0 ps is at lockup latches that borrow. The top's
power counts each tile at the 4.20 mW of its own run, and the SRAMs at their
typical views, so power, drop and SRAM paths are estimates. Sign-off's DRC ran
on 224 of the top's 1,116 windows, and its notes list 185,301 markers in 16
rules that stock blocks break too, which it does not judge.

Mutants that survive, as the runs list them::

    survivor 92 (control): rtl/mcast_tile_aligner.sv:57: g_port[1].u_port.u_aligner.emit stuck at 1 in '~emit'
    survivor 94 (control): rtl/mcast_tile.sv:65: ready_count[3] inverted
    survivor 13 (all): rtl/mcast_tile_input.sv:40: '!rst_n' stuck at 0, in the logic of u_tile_3.u_input.u_data_gate.enable

Own checks
----------

``make checks-sim`` passed: the reset bench from all unknown (cases a, b and
c at RTL, synthesis and final netlists of both levels), the scan shift through
every chain of both final netlists (48 top chains of 854 to 855 flops, 4,325
shifts, and 6 tile chains of 750), and memory BIST through the TAP on the
final top netlist (13 runs).

``make checks-fig`` passed. Flat timing read both final netlists with the
flow's SPEF of each level, one session a mode and corner:

========= ============== ============== ============== ==================
Mode      Setup at SS    Hold at SS     Hold at FF     Worst hold path
========= ============== ============== ============== ==================
func      0.00           +16.86         +3.16          ``link_credit[11]``
                                                       into ``u_tile_5``
capture   0.00           +16.86         +3.16          as func
bist      0.00           +16.86         +3.16          as func
shift     +540.39        +28.54         +10.92
========= ============== ============== ============== ==================

Setup slack of 0.00 ps is at lockup latches that borrow. The link credit
inputs, which missed hold by 3.44 ps in release-1, now pass through their
port buffers with 3.16 ps to spare.

=============================== =================== ===================
Own figure                      mcast_tile          mcast_top
=============================== =================== ===================
SLVT share                      0.6%                6.7%
Utilization, own placeable area 55.5% (scan cells   7.2%
                                plus 10%)
Widest channel between tiles                        6.49 um
Flop skew at SS                 15.5 ps             37.8 ps
Tile flops against top mean, SS                     -27.0 to -8.8 ps
=============================== =================== ===================

``make check-layout-final LEVEL=mcast_top`` fails on the top's utilization
alone (8.4% of the core less the macros, planned 45 to 56%), which is listed
in ``signoff/pending``.
