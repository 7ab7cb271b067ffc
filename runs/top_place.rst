Top placement and clock tree, first pass
========================================

The first pass placed the synthesized top (16,842 cells, 4,948 registers)
with the tile's first abstract (72.36 um square) and the provisional tile
Liberty, whose arcs carry an assumed 150 ps of tile clock tree. The outline
is 626.4 x 176.04 um. Synthesis, floorplan, placement and the clock tree took
under four minutes together on four threads, with 1.4 GB at most (the tree
step).

Placement
---------

At SS in the func mode with ideal clocks, ``make top-paths STAGE=3_place
MODE=func`` gave WNS -459.6 ps and TNS -8,306.7 ps:

========= ===== ========== ============================================ ===========================================
Slack ps  Depth Length um  Start                                        End
========= ===== ========== ============================================ ===========================================
-459.6    11    1109       ``u_tile_7/clk``                             ``scan_out[47]``
-332.4    9     954        ``u_tile_6/clk``                             ``scan_out[40]``
-224.1    8     786        ``u_tile_5/clk``                             ``scan_out[35]``
-208.6    11    570        ``scan_in[39]``                              ``g_level2[3].u_stage.out_mask[3]/SI``
-61.7     19    412        ``u_tile_*/clk`` (``pkt_free``)              ``u_root.credit[3][2]/D``
-58.7     16    949        ``u_tile_7/clk`` (``credit_err``)            ``u_axi_regs.link_error[14]/D``
========= ===== ========== ============================================ ===========================================

Scan timing checks on a flop's SI pin do not depend on SE, so the chain ends
count in func as well. We found three causes, none of them in the RTL:

- With ideal clocks, every arc of the tile view includes the tile's own tree,
  which the top's tree takes back by reaching the tile pin early. Each path out
  of a tile is 150 ps pessimistic here.
- The chains of tiles 5 to 7 end 450 to 600 um from the west-edge scan
  outputs, and slew repair lines those wires with x2 and x3 buffers of some
  80 ps a hop.
- The first flop of a top segment can lie 550 um from its scan_in pin.

The functional paths (the root's credit counters fed by ``pkt_free`` and the
link error bits fed by ``credit_err``) miss only by the tile's tree. No path
was found that needs an RTL change.

Clock tree
----------

The first tree was built with the tree builder free to spend skew on data
paths. It spread the register latencies over 237 to 536 ps, and because the
port budgets count from the mean arrival, the link outputs then missed hold by
97 ps against the tile pins, which the tree reaches early. With
``-max_skew 25`` the tree has 25.8 ps of skew by its own count and 85.5 ps
between registers by the timer, derates included:

====================== ============ =============
Figure at SS           free skew    25 ps bound
====================== ============ =============
Register latency ps    237 to 536   251 to 418
Setup WNS ps           -708.3 [1]_  0.0
Setup TNS ps           -262,000 [1]_ 0.0
Link output hold ps    -97.5        10.6
====================== ============ =============

.. [1] From the flow's own report, which counts port delays from the clock
   source. The bounded tree was read with ``make top-paths STAGE=4_cts
   MODE=func``, which counts them from the mean arrival as sign-off does.

The 0.0 ps endpoints are the tile lockup latches, which borrow. The worst flop
path keeps 39.0 ps: ``u_axi_regs.stall_count[12][31]``, 31 cells deep over
448 um. The tile pins are reached at 227 to 236 ps, against 375 ps at the SRAM
clock pins behind the set gates and about 420 ps at the registers, so the
tree does allow for the tile's own 150 ps.

Not checked
-----------

- Hold at FF was repaired by the flow but not read here; the path report reads
  SS only.
- Every figure rests on the provisional tile Liberty and on the SRAMs'
  typical-only views, so all are estimates until the tile's own views land.
