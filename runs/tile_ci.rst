Tile checks in CI
=================

``make ci-tile`` takes the tile from RTL through detailed placement and then
runs four checks on the placed design. Each fails the target on its own.

=================== ==========================================================
Target              What fails it
=================== ==========================================================
``check-placed``    a constraint query that matches nothing (in each mode's
                    constraints), an unconstrained register data pin or
                    output under the layout flow's constraints, a macro that
                    is not fixed, lies outside the core or has an unknown
                    orientation, illegal placement, or a supply pin that no
                    net reaches
``equiv``           any verdict of the equivalence check other than
                    equivalent, for the placed netlist against the RTL with
                    ``scan_en`` held at 0
``signoff-early``   a failed item of sign-off's early run on the placed DEF
``check-layout``    the floorplan and scan targets of the level
=================== ==========================================================

Seen to fail
------------

Each check was run once on a bad input made from the placed tile of
``runs/tile_floorplan.rst`` (commit 5f03fe1), and failed as it should.

============================================= ================================================
Bad input                                     What the check printed
============================================= ================================================
``set_false_path -to [get_ports              ``check failed: constraint matches nothing:
no_such_port]`` added to the constraints       get_ports no_such_port``
Output delay of the link ports removed        ``310 unconstrained``, then the first ten
                                              endpoints (``link_bytes[0]`` ...)
``( * VDD )`` removed from the DEF's           ``check failed: supply pin
supply nets                                   PHY_EDGE_ROW_0_Left_260/VDD is not connected``
Flops 101 to 159 of chain 0 moved to           ``chains hold 772 to 887 flops, more than 5%
chain 1 in the chain list                     apart`` and two clock changes without a lockup
First tile size (70.2 um core) against the     ``utilization 38.0% ... planned 50.0% to 60.0%``
depth-8 netlist of an early RTL
One routed wire of a signal net moved from M6  ``1 signal wires above M6``
to M7 in the final DEF (``check-layout-final``)
One AND2x2 of the placed netlist turned into  ``Verdict: NOT-EQUIVALENT (exit 1)``, where the
an OR2x2                                      unchanged netlist gave ``EQUIVALENT (exit 0)``
============================================= ================================================

Not yet seen to fail: the macro rules, since the tile has no macro.
