Top sign-off, first whole run
=============================

The first whole sign-off of the top ran on the layout of commit 8748718 (run
``top_route_4``), with the tile's own views and GDS, in 47 minutes on four
cores: ``signoff run signoff/mcast_top.toml -j 4 --out build/signoff_top_full``.
It ended ``SIGNOFF FAIL`` with 19 checks passed. Timing, routing, DRC, LVS,
the grid, the clocks, power, the bench and the gate simulations passed.

Results
-------

=========== ======= =======================================================================
Check       Verdict What failed, and the cause
=========== ======= =======================================================================
slack       FAIL    hold, one shift path ``g_level2[1].u_stage.out_values[117]/QN`` to
                    ``out_values[97]/SI``, -9 ps at FF; setup met in every mode and corner
electrical  FAIL    2,496 link ports meet a tile pin with no buffer of the top between
ir          FAIL    2.82% on VDD and 2.67% on VSS against 1.9%, worst at the bitmap SRAMs
placement   FAIL    two repair buffers of a region group stood outside its region
structure   FAIL    48 port buffers of the scan outputs left with undriven inputs by the
                    stitch; constant AXI responses and unused AXI bits not listed
crossings   FAIL    ``trst_n`` listed as a reset, but it clears the TAP's own flops
equiv, rtl  FAIL    the tiles' scan inputs, rewired by the stitch, not listed as inserted;
                    the RTL had changed after this layout's synthesis
mutants     ERROR   the bench's ``test=tap`` run fails on the RTL as Yosys reads it
levels      FAIL    the tile's own run is FAIL and older than the RTL
record      ERROR   ``runs/signoff.csv`` has no row for the top
=========== ======= =======================================================================

Figures from the run: setup slack 0, hold slack -0.009 ns, power 81.6 mW (each
tile 4.188 mW of its own run), wire length 467,790 um, 16,872 cells in the
synthesized netlist. Paths that touch the SRAMs, and the drop, are estimates,
because the SRAM views are typical only.

Fixes that followed
-------------------

- The stitch removes the port and repair buffers between a tile's scan pin and
  its port before it rewires the chain, and the final stage drops the placement
  regions before the layout is written.
- ``trst_n`` is listed as ``other`` with its reason; the AXI response outputs
  and the unused address, data and strobe bits are listed under ``[[allow]]``;
  the tiles' scan inputs are listed under ``[[inserted]]``.
- The grid: M8 and M9 pairs every 12.5 um instead of 25, closer pairs
  (3.2 um apart) so that every bump keeps a strap of its own net under its pad,
  five feed points a bump, and the SRAM straps every 2.4 um.

Not fixed
---------

- ``electrical``: the plan joins each link port straight to the tile pin under
  it, and the tile drives and receives these pins through its own buffers,
  which the check cannot see inside the macro. A band of buffer rows above the
  tiles was tried: the placer left about 390 of the 2,568 port buffers south of
  the tiles, and repair after global routing then inserted 106,985 buffers and
  global routing overflowed (``GRT-0232``). That trial is not kept.
- ``mutants``, ``levels`` and ``record`` belong to the bench, the tile and the
  recorded figures, and were not worked on here.
