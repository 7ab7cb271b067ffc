Top sign-off, second whole run
==============================

The second whole sign-off ran on the layout of commit db137b5 (run
``top_route_6``): ``signoff run signoff/mcast_top.toml -j 4 --out
build/signoff_top_full``, 24 checks passed, ``SIGNOFF FAIL``. The synthesized
netlist has 17,301 cells; the routed top has 36,230 cells (18,783 of them
buffers, 5,104 flops, 7.8% SLVT) on 611.28 x 174.15 um. Power is 82.3 mW, with
each tile at 4.188 mW of its own run. SRAM paths and the drop are estimates
(typical-only SRAM views).

================= ============ ==================================================
Check             First run    Second run
================= ============ ==================================================
slack             1 hold miss  84 of 84 items pass, every mode and corner
placement         FAIL         PASS
structure         FAIL         PASS
crossings         FAIL         PASS
ir, VDD           2.82%        2.09% at ``clkbuf_0__2782_`` (323.3, 75.9)
ir, VSS           2.67%        under 1.9%, passes
electrical        FAIL         FAIL, 2,496 link ports without a top buffer
equiv, rtl        FAIL         ERROR, ``u_tile_*/scan_in*`` is no port for
                               ``[[inserted]]``; the entry is taken out again
drc, lvs, routing PASS         PASS
mutants           ERROR        PASS
================= ============ ==================================================

The 124 nodes of VDD over 1.9% all lie in the centre channel and under the
set 1 value macros (x 300 to 375 um, y 0 to 100 um), where the reader, the
set clock gates and the SRAM supply share the straps between the macro halos.

Open
----

- ``ir``: VDD 2.09% against 1.9%. Wider or denser M6 and M7 straps over the
  centre channel were not tried in the time left. A denser M7 (5.4 um) was
  part of the port buffer trial, whose repair blew up, so its own effect is
  not known.
- ``electrical``: as in the first run; the link ports join the tile pins
  straight, and the tile's own buffers lie inside the macro.
- ``equiv`` and ``rtl``: with the entry taken out, the 48 tile scan inputs will
  again differ from the RTL, which joins them to the top's scan inputs while the
  layout puts a lockup latch in front of each. This needs either a project rule
  for such pins or a 'tool:' row.
- ``levels`` and ``record`` belong to the tile's own run and the recorded
  figures. ``mutants``, which had stopped on the bench's TAP run in the first
  run, passed here.
