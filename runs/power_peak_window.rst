Power at the peak load
======================

Sign-off took power and static IR drop over the whole workload run, reset,
start-up, the first fill and the last drain included. The drop limits of the
specification (section Power), 0.5% in the tile and 1.9% at the top, hold at
the peak load, a full-density broadcast to every core with no backpressure.
Every configuration's ``[power]`` table now counts the workload's activity
from 586.585 to 2915.275 ns only, the 2,559 cycles in which one set drains
while the other fills. The tiles' configurations have a ``[power]`` table of
their own with the same window, because a tile's activity is ``u_tile_0``'s in
the top bench's workload run.

Window
------

The workload run (``+test=workload``) stores six tiles of 512 full-density
groups and sends each to all 16 cores. We ran it on the RTL in Verilator with
sign-off's options and a probe module bound into the testbench, which printed
the ingress handshakes, the set control's ``drain_start``, ``fill_done`` and
``drain_done`` and the root's issues with the bench's cycle count. The probe
is not committed. The bench's clock starts at 1 ns with half periods of
0.4545 ns, which the simulator keeps at 1 ps as 0.455 ns, so the edge that
ends cycle c lies at 1 + (c + 0.5) x 0.910 ns. Sign-off accepts the 0.910 ns
period as within 1% of 0.909 ns and says so in its power check.

===================================== ===== =========
Event                                 Cycle Edge (ns)
===================================== ===== =========
Tile 1, first group taken             128   117.935
Tile 1, last group taken              639   582.945
Tile 2, first group taken             640   583.855
Set 0, ``drain_start``, window opens  643   586.585
Tile 6, last group taken              3199  2912.545
Tile 6, ``fill_done``, window closes  3202  2915.275
Last ``drain_done``                   3714  3381.195
End of the run                        3900  3550.000
===================================== ===== =========

Tile k's groups are taken in cycles 128 + 512(k - 1) to 639 + 512(k - 1),
and each later drain starts 512 cycles after the one before, so the sets
swap without a gap. Release 1.1's RTL and bench, and the delivered ones with
every patch now in ``eco/``, gave the same cycles. The first
flit reaches a core in cycle 651, so a tile is idle in the first 8 cycles of
the window (0.3% of it).

Results
-------

Runs so-power-tile and so-power-top ran ``signoff run
signoff/mcast_tile_eco.toml --only power,ir,lvs -j 4 --out
build/so_power_tile`` and ``signoff run signoff/mcast_top_eco.toml --only
power,ir -j 4 --out build/so_power_top``. ``lvs`` is in the tile's run only
so that its report holds the GDS, by which the top finds the tile's own
power. Runs so-power-tile-whole and so-power-top-whole ran the same checks
with the configurations before this change, on the same DEFs (the tile's
9_eco.def of 11:21 and the top's of 11:31, whose checksums were unchanged
when the build wrote them again at 12:19 and 12:28). The four runs took
532, 1088, 446 and 905 s. The figures are at TT, and the top's rest on the
SRAMs' typical-only views, so they are estimates.

================ ============== ============ ============ =====
Figure           Run v1.4       Whole window Peak window  Limit
================ ============== ============ ============ =====
Tile power       4.7536 mW      4.756 mW     5.825 mW
Tile drop, VDD                  0.216%       0.266%       0.5%
Tile drop, VSS                  0.238%       0.295%       0.5%
Top power        88.564 mW      88.583 mW    103.94 mW
Top's own cells                 23.69 mW     26.76 mW
SRAMs                           26.84 mW     30.58 mW
Top drop, VDD                   0.936%       1.018%       1.9%
Top drop, VSS                   0.884%       1.025%       1.9%
Workload time                   3550 ns      2328.69 ns
================ ============== ============ ============ =====

From the items of so-power-tile's and so-power-top's reports:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: activity is counted from 586.585 to 2915.28 ns of the run's 3550
   PASS  ir           2 of 2 items passed
           drop/VDD 0.26643 % (at most 0.5), 1.87 mV at hold1758 (33.777, 2.16)
           drop/VSS 0.29514 % (at most 0.5), 2.07 mV at clkbuf_leaf_4_g_port_0__u_port_u_aligner__0138_
   PASS  power        4 of 4 items passed
           note: each mcast_tile counts with the 5.825 mW of its own run
   PASS  ir           2 of 2 items passed
           drop/VDD 1.0181 % (at most 1.9), 7.13 mV at clkbuf_leaf_43_clk (399.114, 91.53)
           drop/VSS 1.0253 % (at most 1.9), 7.18 mV at u_set0_bitmap.u_ram (266.89, 70.56)

In the window the top's 103.94 mW is eight tiles at 5.825 mW (46.60 mW),
the six SRAMs at 30.58 mW (their Liberty power and the 11.6 mW of
``power.macro_mw``) and 26.76 mW of its own cells. The peak window raises the
tile by 22.5%, the top's own cells by 12.9% and the SRAMs by 13.9%, because
the reset, start-up and single-set phases that it leaves out draw less. The
drops of the two levels add to 1.32% against the 2.4% that the specification
allows at the peak load.

Goals and record
----------------

The goals of the power configurations (``power_mw`` at most 4.51 mW in the
tile and 85.45 mW at the top) come from run v1.4's whole-window figures
(record Power of release 1.5). Over the peak window the tile reads 22.5% and
the top 17.3% higher on the same databases, so the goals no longer match the figure that they
bound. They were left as they are. The build holds no ``10_power``
databases, so the power configurations were not measured.

``runs/signoff.csv`` holds the peak-window ``power_mw`` of ``mcast_tile_eco``
(5.82548 mW, recorded with release 1.6's tile figures) and whole-run figures
for the other five configurations. The record check of those five fails on
``power_mw`` until they are recorded again on a final build. They were not
recorded from these runs.

Not run: the release 1.1 configurations (``7_eco``) and the power
configurations with the window.
