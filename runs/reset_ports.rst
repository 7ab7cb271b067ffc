Ready outputs in reset, release 1.6
===================================

Release 1.4 let a port complete a handshake at the first clock edge after
``rst_n`` fell. The synchronizer ``u_reset_sync`` clears ``rst_sync_n`` as
``rst_n`` falls, but ``act_ready``, the AXI ready outputs and each tile's
``link_ready`` came straight from registers with a synchronous reset. They
cleared only at the first ``clk`` or ``axi_clk`` edge after the fall, which is
the edge at which the other side saw them high. A group offered there was
taken and dropped with the ingress, an AXI request was taken and never
answered, and a ``link_credit`` pulse counted and was lost with the counter.

Change
------

``eco/rtl_reset.patch``, applied after ``eco/rtl.patch``, ANDs each ready
output with the synchronized reset:

======================================== ===================================================
Output                                   Gate
======================================== ===================================================
``act_ready``                            ``u_ingress.act_ready`` and ``rst_sync_n`` (top)
``s_axi_awready``, ``s_axi_wready``      ``write_ready`` and the reset (``u_axi_regs``)
``s_axi_arready``                        ``read_ready`` and the reset (``u_axi_regs``)
``link_ready[1:0]`` of each tile         ``ready`` and the tile's ``rst_n``
======================================== ===================================================

The registers keep their names and their internal loads, so only the ports'
drivers change. The outputs still change only at clock edges of their domain,
apart from the fall with ``rst_n``.

The change is laid out once, by the release 1.2 ECO run again on release
1.1's databases with both patches (record Functional ECO of release 1.2).
``scripts/eco_patch.py`` stopped on a port whose function changes. It now
patches such a port at the input of its port buffer, so the port keeps its
buffer, pin and wire. The first patch built that way closed a loop (run
dev-3): the new gate took the port's own net as its register input, because
that net carried the register's function and ranked first among gate-driven
nets. Sign-off's ``structure`` and ``rtl`` found it in the tile::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_change_cell_2265, output469)
    fail outputs: 2 of 314 outputs differ from the RTL: link_ready[0], link_ready[1]

The nets of patched ports are now left out of the sources (run dev-4).

Constraints
-----------

With the gate, rst_n reaches ``link_ready`` inside the tile. The tile's budgets
(400 ps outside for ``rst_n``, 600 ps for ``link_ready``) leave no room for
that path, and at the top the synchronizer's last stage reaches the ready
ports through the reset tree. Both paths are false: the synchronized reset
rises only at an edge after which every ready register has been 0 for two
cycles or more, so its rise never changes a port, and it falls only by its
asynchronous clear. ``constraints/mcast_tile_reset.sdc`` and
``constraints/mcast_top_reset.sdc`` hold the two false paths. ``make
ready-check`` runs every bench run with a checker bound into the reset
synchronizer (``eco/tb_ready_check.patch``), which reads the ready registers
at every release and fails the run if one was not 0 in the two cycles before
it and in the cycle of the release. Sign-off's bench refuses a bench that
reaches inside the design, so the checker has a build of its own, which CI
runs with its self-test (each of the 11 registers forced high before a
release must fail the run). The clear's path from ``rst_n`` to the
ports runs through the flops' clear arc, which the timer traces only with
preset and clear arcs enabled. ``make flat-timing`` enables them for one
report in func at SS and fails when a ready output falls later than 909 ps
after ``rst_n``, or has no path from it. In run dev-tc2 the latest fell
821.96 ps after ``rst_n``, at ``link_ready[15]``. Its self-test with a
1 ps limit (``make selftest-flat-reset-ready`` on the same netlists, run
selftest-reset) failed as it must, and listed every output: ``act_ready``
513.17 ps, ``s_axi_awready`` 440.90, ``s_axi_wready`` 469.33,
``s_axi_arready`` 569.99, and the ``link_ready`` bits up to 821.96 ps.

The first top exception named the synchronizer's last flop by a pattern with
a wildcard for each bracket. The database and DEF readers matched it, but the
netlist reader of flat timing did not, so flat timing read -352.99 ps at
``s_axi_arready`` (run dev-4). The file now takes the flop's clock pin from
the fan-in of the ready ports.

The first attempt put the false path into the level's base constraints. Run
dev-1 then rebuilt a tile whose chains and timing views differed from release
1.1's, and its ECO left 40 routing violations. Synthesis reads the base
constraints, and the new exception changed its netlist although it matched no
path of release 1.1; a comment alone leaves it unchanged (run v14-synth). The
base constraints are therefore release 1.1's again, apart from a comment, and
each mode file sources the exception file only where rst_n (tile) or the
synchronizer (top) lies in the fan-in of a ready output. That holds for the
ECO netlists and not for release 1.1's, whose views and sign-off are
unchanged. The change stage reads the file beside its start constraints and
passes it on to the hold stage.

Test
----

The bench's ``+test=reset`` run gained 16 trials in ``eco/tb_reset.patch``
(the top's bench list holds the most runs that sign-off takes, 12, so the
trials join the reset run). In each, ``rst_n`` falls 30 to 420 ps before a
rising edge, before edges with and without ``axi_clk``, while tiles stream
in with ``act_valid`` held and an AXI write and read held valid. The bench
first checks that every ready output is high, then that no handshake happens
on the ingress, AW, W or AR channel at any edge while ``rst_n`` is low, that
``link_ready`` is low 20 ps after the fall and at every edge, and that the AXI
outputs change only at ``axi_clk`` edges. The held write and read must then
be taken at the 9th or 10th edge after the release. On release 1.4's RTL the
run failed (run tb-before)::

    ERROR cycle 3300: reset trial 0: link_ready ffff 20 ps after rst_n fell 200 ps before an edge
    ERROR cycle 3300: ingress handshake at a clk edge while rst_n is low (act_ready 1)
    ERROR cycle 3300: AW ready 1 with valid at a clk edge without axi_clk while rst_n is low
    ERROR cycle 3300: AR ready 1 with valid at a clk edge without axi_clk while rst_n is low

and sign-off's bench gave ``fail run/test=reset: BENCH FAIL 20 errors``. With
the patch the bench passes 16 of 16 items at the top and 13 of 13 at the tile
(run tb-after). Planted faults in scratch copies (a ready output that falls at
the next edge, each output left ungated, ENABLE not set, the edge checks
switched off) each made the run fail.

Not checked
-----------

- Only ``link_ready`` is checked between edges, 20 ps after the fall. The
  909 ps bound is a timing figure, not simulated.
- Every fall lies in the second half of a cycle, with full-rate cores and
  equal tiles. No fall meets backpressure, a hold, a BIST run or TAP
  activity.
- ``link_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` keep their
  synchronous reset and are not checked for this case.
- The AXI ready registers are cleared in reset only at ``axi_clk`` edges, so
  the false path at the top rests on ``axi_phase`` toggling while ``rst_n`` is
  low, as every bench run has it. No run holds ``axi_phase`` still in reset.
- The checker of ``make ready-check`` runs on the RTL only. The tile's own
  bench does not carry it.
