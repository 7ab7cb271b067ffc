Set switch through placement and routing
========================================

The set switch of release 1.1 changed the top's ingress, packer, set control
and reader, and the backlog drain added a flag per core in the root. The tile
RTL did not change. We judged the new paths at placement and after the clock
tree first, then took the top to GDS with the ECO stage and read sign-off's
timing. Two layout changes came out of that, a setup margin for the top's
repairs and a gate on each chain's end.

Paths at placement
------------------

The worst func paths at SS, with scan flops, clock gates, derates and the
30 ps uncertainty in, on the flow's 3_place and 4_cts databases with
estimated parasitics. Release 1.0 was measured with the same scripts on the
databases of run v1.0b.

============================================ =========== ============ ==================
Path (func, SS)                              Placement   Clock tree   Release 1.0
============================================ =========== ============ ==================
Into ``act_ready`` (through the read issue)  +74.1       +128.8       +156.1 / +155.2
Hold register input                          +207.4      +161.5       (new)
From the hold register (stage enables)       +112.2      +156.4       (new)
Read address (from ``last_ones``)            +148.7      +74.9        +185.7 / +142.7
Handed word into ``handed_low_ones``         +98.3       +88.7        (new)
Bitmap macro to a flop (estimate)            +106.8      +114.2       +106.9 / +45.2
Reader idle flag                             +194.2      +225.3       (new)
Root backlog flags                           +302.7      +310.0       (new)
============================================ =========== ============ ==================

The ``act_ready`` row is from the RTL with the backlog drain. The other new
rows are from the RTL of eaf93ba, whose worst path into ``act_ready`` read
+90.6 ps at placement. No new path needed an RTL change before routing. The
early path from the bitmap macro into ``u_reader.base_byte``, release 1.0's
worst macro path (+45.2 ps after the tree), is gone. Synthesis gives 18,617
cells and 5,257 registers against 17,342 and 5,104 in release 1.0, before the
backlog flags.

Setup margin of the top's repairs
---------------------------------

The first route of the new top put the flow's worst func setup at SS on the
chain outputs, with ``scan_out[46]`` at +3.2 ps and ``scan_out[25]`` at
+12.6 ps. The ECO stage's rerouting moved them to -9.3 and -7.5 ps, and the
stage failed on it, as its report must when the ECO takes a setup slack below
0. The repairs of the top now keep 20 ps of setup margin
(``SETUP_SLACK_MARGIN``), which left the flow's worst setup at +18.6 ps before
and after the ECO, with 124 hold buffers.

Gate at each chain's end
------------------------

With the backlog drain the placement moved again, and the flow read
``scan_out[46]`` at -79.9 ps before the ECO. Sign-off read it at -29.8 ps in
func, capture and bist at SS, its only miss (1 of 2,568 endpoints). The path
runs from the last flop of chain 4 in ``u_tile_7`` through the tile's output
(409 ps from the tile's clock pin) and 20 repeaters, 545 um west along the
channel under the tiles, to the port. The top's clock reaches ``u_tile_7``
about 110 ps after the mean arrival that the output budget counts from.

In every mode but shift the chain's last flop carries functional data, so the
long route both toggles in operation and holds an at-speed path that no tester
reads. The stitch now puts an AND2 with ``scan_en`` at each tile's
``scan_out`` pin, ahead of the port buffer. Case analysis holds ``scan_en`` at
0 in func, capture and bist, so the route is constant there, and shift times
it against the 10 ns period as before. The hand-off's chain tracer passes such
a gate only when its other input comes from ``scan_en``, and a self-test that
feeds it a gate on ``rst_n`` fails as it must (``make selftest-chains-gate``).

===================================== ================ ================ ==============
Top, sign-off timing at SS (func)     Without the gate With the gate    Release 1.0
===================================== ================ ================ ==============
Worst setup, flops and ports          -29.8            +80.0            +31.5 (flops)
                                      (``scan_out``)   (``u_root``)
Worst hold at FF                      +14.0            +14.5            +13.7
Flow's worst setup before the ECO     -79.9            +34.6            (not kept)
ECO hold buffers                      156              102              163
===================================== ================ ================ ==============

The sign-off figures are from ``signoff run signoff/mcast_top.toml --only
timing`` on the build of main at a6099ce (without the gate) and 3d69f8e (with
it). ``make scan-shift LEVEL=mcast_top`` passed on the gated final netlist
(48 chains of 857 to 858 flops), and ``make checks-sim checks-fig`` passed
on that build. These runs are not run v1.1, whose figures are in
``runs/release_v1_1.rst``.
