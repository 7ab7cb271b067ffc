Scan enable timed in shift
==========================

Launch-off-capture drops ``scan_en`` in the dead cycle after the last load
shift edge, so that it reaches every scan flop's SE pin and every clock
gate's test enable before the launch pulse. It rises again after the capture
pulse, before the first unload shift edge. Each edge has one 10 ns shift
cycle. The net also enables the 48 ``scan_out`` gates at the top, where a
chain leaves its tile. Its sinks in the flat design are:

===================== ====== ========= ===========
Sink                  Top    Each tile All
===================== ====== ========= ===========
Scan flop SE          5,181  4,500     41,181
Clock gate SE         4      29        236
``scan_out`` gate     48     0         48
===================== ====== ========= ===========

The port's budget is the general share of the shift period, 3,000 ps late and
0 ps early, from the mean clock arrival (constraints, section PHASE, SCAN).

Until now the top's shift mode held ``scan_en`` at 1 by case analysis, and
the other modes hold it at 0, so no path from it was timed at sign-off. The
shift mode now leaves the port free and keeps test mode set by its case
analysis. No exception was added.

The AXI gate
------------

``u_axi_clock_gate.u_icg`` takes ``scan_en`` on its SE pin, with
``axi_phase`` on its functional enable. With ``scan_en`` free the timer
allows for the gate being closed, and the shift mode still creates no
``axi_clk``, so the 74 flops behind it stay on ``clk`` through the gate. We
keep it that way for two reasons:

- every load and unload edge reaches them, since ``scan_en`` is high then;
- after the fall, the first pulse that can reach them is the launch pulse one
  shift cycle later, which is the edge that the shift mode times. A launch
  pulse that ``axi_phase`` holds back only leaves their SE pins more time.

The gate's own SE check against ``clk`` is timed like every other clock
gate's. At-speed paths of ``axi_clk`` stay with the capture mode.

Runs
----

All runs read release 1.2's final netlists (``9_eco``) in the working tree at
75dc866 with the new shift constraints, on three threads.

==================================== ============ ==============================
Run                                  Time         Result
==================================== ============ ==============================
Sign-off, five timing checks         17 min 41 s  5 passed (PARTIAL)
Sign-off, clocks check               15 min 26 s  passed (PARTIAL)
Flat timing, shift                   7 min 10 s   passed at both corners
Flat timing, old shift mode          4 min 55 s   12 failures at each corner
==================================== ============ ==============================

.. code-block:: text

   signoff run signoff/mcast_top_eco.toml --only slack,constrained,exceptions,sdc,electrical \
       -j 3 --out build/timing/signoff_shift
   signoff run signoff/mcast_top_eco.toml --only clocks -j 3 --out build/timing/signoff_clocks
   make flat-timing FLAT_MODES=shift FINAL_STAGE=9_eco CHECK_DIR=$(pwd)/build/timing/flat THREADS=3
   make flat-timing FLAT_MODES=shift FINAL_STAGE=9_eco CHECK_DIR=$(pwd)/build/timing/flat_held \
       THREADS=3 FLAT_SDC=tests/cases/scan_en_held.sdc

Flat timing across the hierarchy
--------------------------------

Sign-off reads each tile through its Liberty view, and that view has no arc
from the tile's ``scan_en`` pin: the views are written from the functional
constraints, where ``scan_en`` is held at 0, so the pin has a capacitance and
nothing else. Only flat timing reaches the scan enables inside the tiles.
``scripts/flat_timing.tcl`` now reports, in shift, the worst setup and hold
slack from each edge of ``scan_en`` to each kind of sink, at both corners. It
fails when a kind of sink has no timed path, when fewer pins are reached than
the design has scan flops or clock gates, or on a negative slack. Slack in ps,
edges at the port:

======================= ===== ===== ======== ======== ======================================================
Sink                    Check Edge  SS       FF       Worst endpoint (SS, and FF where it differs)
======================= ===== ===== ======== ======== ======================================================
Scan flop SE            setup fall  +5000.7  +5990.6  ``u_tile_7/g_port[1].u_port.u_aligner.link_data[65]``
                                                      (FF ``link_data[62]``)
Scan flop SE            setup rise  +4975.2  +6007.5  as above
Clock gate SE           setup fall  +4965.1  +5956.4  ``u_tile_7/g_port[1].u_port.u_fifo.g_entry[8].u_entry_gate``
Clock gate SE           setup rise  +4916.5  +5962.0  as above
``scan_out`` gate       setup fall  +2104.9  +2993.2  ``scan_out[42]``
``scan_out`` gate       setup rise  +2115.4  +3011.1  ``scan_out[42]``
Scan flop SE            hold  fall  +228.2   +107.5   ``g_level1[0].u_stage.out_values[41]``
                                                      (FF ``out_values[112]``)
Scan flop SE            hold  rise  +251.3   +117.1   as above
Clock gate SE           hold  fall  +747.0   +376.5   ``u_tile_2/u_input.u_data_gate`` (FF ``u_axi_clock_gate``)
Clock gate SE           hold  rise  +756.0   +370.5   ``u_axi_clock_gate``
``scan_out`` gate       hold  fall  +558.3   +282.7   ``scan_out[8]``
``scan_out`` gate       hold  rise  +563.9   +280.5   ``scan_out[8]``
======================= ===== ===== ======== ======== ======================================================

Every path meets its check, so no ECO is needed. Every one of the 41,181 SE
pins and 236 gate SE pins is reached, and the only other endpoints are the 48
``scan_out`` ports behind the gates. The ``scan_out`` rows are the tightest
because the port's 3,000 ps output budget adds to its input budget. The tree
to the far tile is long but not critical. At SS ``scan_en`` passes 29 buffers
of the top in 1,411 ps on its way from the west edge to ``u_tile_7``, which it
reaches 4,417 ps after the mean clock arrival, and four more inside the tile
(344 ps) before the worst gate's SE pin. The same run gave the shift mode's
own figures: setup +618.33 ps at SS (the TAP's ``bist_select`` crossing,
bounded at 909 ps), hold +40.00 ps at SS and +15.00 ps at FF.

Sign-off
--------

The five checks passed. ``output_setup/shift`` now names ``scan_en`` to
``scan_out[42]`` (+2119.2 ps at SS, formerly ``tdo_en`` at +3817.0), and the
exception count falls from 14 to 13 with the case analysis gone. Every other
item is unchanged. The per-endpoint slacks that sign-off writes
(``timing/shift/*/sta.tsv``) hold 5,233 endpoints with ``scan_en`` as their
worst start, all at the top:

============================== ============ ============ ==================================================
Endpoints from ``scan_en``     SS           FF           Worst endpoint
============================== ============ ============ ==================================================
5,181 scan flop SE, setup      +5263.5      +6119.4      ``u_axi_regs.issued_count[1]``
4 clock gate SE, setup         +5172.0      +6069.2      ``u_test.u_bist.u_capture_gate``
48 ``scan_out`` ports, setup   +2119.2      +2994.6      ``scan_out[42]``
5,181 scan flop SE, hold       +212.3       +101.4       ``g_level1[0].u_stage.out_values[112]``
4 clock gate SE, hold          +730.2       +361.3       ``u_axi_clock_gate``
============================== ============ ============ ==================================================

They agree with the flat run to within the difference between sign-off's own
extraction and the flow's SPEF (hold +212.3 against +228.2 ps at SS).

The clocks check, run on its own, passed its 41 items. Its port skew in shift
now counts every scan flop of the top as a port register, since ``scan_en``
reaches them: 5,181 registers instead of 366, with the worst 26.4 ps from the
mean at SS (``u_root.root_mask[3]``, 19.0 ps before) against 500 ps.

What else the free port changes
-------------------------------

The stand-alone timer, which flat timing, ``make worst-paths`` and the view
writer run, passed only the falling ``clk`` edge through the kit's clock gate
while its SE pin was held at 1. With the old constraints
``report_arrival`` at ``u_axi_regs.read_index[0]/CLK`` gives

.. code-block:: text

   (clk v) r ---:--- f 5399.56:5464.16

and no rising arrival, so the rising-edge checks of every flop behind a clock
gate were not timed in shift. Counted on the flat design at SS, 35,880 of
41,280 register clock pins had ``clk`` and no rising edge: 4,403 in each tile
and 656 at the top (the 74 AXI registers, the six SRAMs and 576 flops of the
test controller and BIST). With ``scan_en`` free the count is 0. The
router's timer, which the hold stages run, was not affected: it gave a rising
edge at every one of the top's 5,212 ``clk`` register pins under either
constraint. Sign-off's timer was not affected either. Its clocks check had
counted 366 port registers on ``clk`` in shift, the 292 of func and the 74
AXI registers, and its port reference did not move. Why the stand-alone timer
drops the rising edge was not looked into. The gate's Liberty arcs from CLK
to GCLK are conditional on ENA and SE.

Two figures move with it. The flat worst hold at SS in shift was +34.41 ps,
from ``act_valid`` to ``u_ingress.group_count[4]/D``. It is now +40.00 ps,
from ``u_axi_regs.s_axi_rdata[15]`` to ``s_axi_rdata[6]/SI``, a scan hop
behind the AXI gate that the old constraints left untimed, and the same path
as in func. The input path gained because the port budgets count from a mean
arrival that now includes the gated flops. The hand-off view's reference pin
moves for the same reason (next section).

Hold stages
-----------

The hold stages read the mode constraints in their target queries, so a
clean build would run release 1.1's ``7_eco`` (from ``6_final``) and release
1.2's ``9_eco`` (from ``8_change``) with the new shift mode. We ran
``flow/common/eco_targets.tcl`` as the stages' query does (router, margins
15, 26 and 15 ps, the tile views of each release), in shift at SS and FF on
both databases, first with the old constraints and then with the new ones.
Both queries were run, the endpoint list (``before``) and the slack of its
hold targets (``targets``), with the other modes' lists taken from the
stage's own reports. The 16 sessions took 36 s.

With the old constraints all eight files equal the stages' own reports byte
for byte. With the new ones they are again equal, so the target lists do not
change and a clean build places the same cells. The reason is that the
``scan_en`` paths stay far from the margins: on ``8_change`` at FF the worst
hold from ``scan_en`` is +98.4 ps (+100.0 ps on ``6_final``) against the
26 ps that the lists reach, and the worst setup +2959 ps.

Hand-off view
-------------

``make handoff`` writes each mode's view with ``scripts/write_mode_sdc.tcl``
and ``scripts/normalize_view.py``. Run the same way into the build folder on
the top's ECO netlist and SS SPEF, the old constraints give a file equal to
the committed ``mcast_top_shift.sdc``. The new constraints change it in two
ways:

- the line ``set_case_analysis 1 [get_ports {scan_en}]`` goes;
- every ``clk`` port delay (522 input and 5,140 output lines) counts from
  ``g_level2[2].u_stage.out_bitmap[6]$_DFF_P_/CLK`` instead of
  ``out_bitmap[2]``. The mean arrival that picks it now counts the 656 gated
  registers of the top, and moves from 422.25 to 420.61 ps. It is the
  reference pin of the func, capture and bist views.

The committed views were not regenerated. Until they are, sign-off's rebuilt
check will find the shift view of a clean build different from the committed
one.

Bad input
---------

``tests/cases/scan_en_held.sdc`` is the shift mode as it was, with
``scan_en`` held at 1. Flat timing on it fails at both corners, as it must:

.. code-block:: text

   flat_timing: FAIL no setup path from scan_en rise to a scan flop SE in shift at slow
   flat_timing: FAIL no setup path from scan_en rise to a clock gate SE in shift at slow
   flat_timing: FAIL no setup path from scan_en rise to a scan_out gate in shift at slow
   ...
   flat_timing: 12 failures in shift at slow
   ...
   flat_timing: 12 failures in shift at fast

The case is not yet a target of ``make checks-fig-selftest``.

Not checked
-----------

- The tile's own shift constraints give ``scan_en`` 500 ps outside the tile,
  while at the top it reaches ``u_tile_7`` 4,417 ps after the mean clock
  arrival. The tile's own run therefore does not bound these paths, and only
  the flat run does.
- Capture still holds ``scan_en`` at 0, and the at-speed paths were not run
  again. Of sign-off only the six timing checks above were run with the new
  shift mode.
- The tester's own timing of the two edges against the shift clock is
  outside this run. It must keep within the 3,000 ps input budget.
