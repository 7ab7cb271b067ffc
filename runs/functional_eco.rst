Functional ECO of release 1.2
=============================

Release 1.2 is release 1.1's layout with the tail-flit change (specification,
sections Byte aligner and Rate of back-to-back tiles). The change reaches
both levels as an all-layer ECO on release 1.1's final databases
(``7_eco``), because the frozen layouts hold no spare cells. The RTL and
bench changes stand as patches in ``eco/``, so ``rtl/``, ``tb/`` and the
frozen scripts still build release 1.1.

The figures below come from run eco-dev: ``make tile-eco top-eco
THREADS=8`` at commit c268987 on the build of run v1.1 (the release 1.1
databases of commit 7f1a5f0), then ``make eco-paths`` and the ECO
configurations' whole sign-off with ``--record`` on that build. Run v1.2
repeats them from a clean clone (record Run v1.2, the release).

How the ECO is built
--------------------

- ``make eco-synth`` synthesizes the patched RTL with the level's own
  script. ``scripts/eco_patch.py`` then compares every register, clock gate
  and macro input of the routed netlist with its namesake in the new one, by
  simulation over 4,096 register states reached from reset in the new design
  under random inputs and two sets of 4,096 random states. Registers match by
  name without synthesis's type suffix.
- Where an input differs, the new netlist's cone is copied into the database
  down to the nets that the layout already carries with the same function.
  The loads that the patch puts on an existing net are capped (two on a
  register, four on a gate), and a BUFx4f takes the rest. Gates that then
  drive nothing are removed.
- ``flow/common/change.tcl`` (stage ``8_change``) applies the patch with
  every start cell locked, legalizes the new cells next to the logic they
  join, sizes and buffers only the new logic (start cells held dont_touch for
  ``repair_design`` and ``repair_timing -setup_margin 60``), and routes the
  nets whose pins changed. After routing, data cells on paths below 30 ps move
  to their SLVT twin, which keeps every shape. Registers, clock gates and
  clock buffers keep their Vt.
- The hold ECO then runs again as a stage of its own, from ``8_change`` to
  ``9_eco``, with its setup guard. Release 1.1's rule for ``7_eco`` takes the
  same script with the stage pair as defaults, so it still builds release
  1.1's hold ECO and nothing else.
- The top's stages read the tile's ECO views (``build/tile/views_eco``).

Patch
-----

============================== ======================== ======================
Figure                         Tile                     Top
============================== ======================== ======================
Points compared                4,878                    9,868
Inputs that differ             368                      2 (listed)
Cells added by the patch       1,027                    168
Gates removed                  673                      24
Cells added after repair       1,264                    170
Nets routed again              3,685                    352
Cells moved to SLVT            441                      13
Hold buffers (``9_eco``)       74                       0
============================== ======================== ======================

The tile's 368 inputs are exactly the registers that the new ``take`` term
reaches: ``fill`` (10), the residue (272) and its clock gate (2), the FIFO's
``read_slot`` and ``write_slot`` (48), ``used`` (8), ``empty`` (2), the 24
entry clock-gate enables and ``pkt_free`` (2). The top's change lies in the
reader's ``switch_idle`` and ``switch_idle_more``. Simulation alone found
only ``switch_idle_more``, because ``switch_idle`` differs only at a
tail-marked last read, which random states rarely reach, so both are named
as targets in ``tools/change.mk``.

Proof
-----

Sign-off's ``equiv`` compares each ECO netlist with the resynthesised
patched RTL, and ``rtl`` with the patched RTL. The first patch of each level
failed one register: port 0's ``u_fifo.used[3]`` in the tile and
``u_reader.switch_idle`` at the top. In each, a net of the layout had matched
a net of the new netlist under every simulated state without being equal.
Those targets' cones (``used``, ``empty`` and both idle registers) are now
copied down to registers and ports, and ``equiv`` and ``rtl`` pass at both
levels (tile run eco-dev: 5 of 5 items each). The matching itself proves
nothing, and the patch is accepted on sign-off's proof alone.

Attempts on timing
------------------

The tile's first patch read -568 ps of setup at SS in the ECO's own query.
The patch had hung more than a hundred new loads on ``fill[4]``, whose flop
then had a 964 ps slew. Capping the loads on existing nets and sizing the new
logic brought it to -34.7 ps, with the residue select on an INVx2 that drove
41 loads. A first legalization before repair, then repair at a 60 ps margin,
left -6.8 ps after routing, at the new residue mux behind the head, rotator
and merge. The SLVT swaps after routing took it to +31.1 ps, but they also
swapped 26 clock buffers, which the frozen check's ``clock_tree`` item
failed. With clock buffers left alone the flow reads +21.5 ps, and the
tile's worst path is again the ``pkt_free`` output port, which the ECO does
not touch.

Changed paths
-------------

``make eco-paths`` (run eco-dev) times every changed endpoint on release
1.1's ``7_eco`` and on ``9_eco``, in every mode, setup at SS and hold at FF
(worst over the endpoints of each group and the modes, in ps):

===================================== ===== ============= ============= ============ ============
Endpoints (both ports)                Count Setup before  Setup after   Hold before  Hold after
===================================== ===== ============= ============= ============ ============
``pkt_free/D``                        2     137.5         154.7         79.0         50.5
``u_aligner.fill[*]/D``               10    81.6          73.5          54.7         39.0
``u_aligner.residue[*]/D``            272   67.1          30.2          49.4         63.8
``u_aligner.u_residue_gate/ENA``      2     108.7         56.6          116.7        125.6
``u_fifo.empty/D``                    2     83.2          35.1          29.0         45.5
``u_fifo.g_entry[*]`` gate ``ENA``    24    52.9          44.8          127.5        133.0
``u_fifo.read_slot[*]/D``             24    141.1         83.0          26.5         43.4
``u_fifo.used[*]/D``                  8     56.7          31.6          30.2         47.8
``u_fifo.write_slot[*]/D``            24    119.8         84.3          46.3         52.2
``u_reader.switch_idle/D`` (top)      1     246.8         124.7         47.0         46.9
``u_reader.switch_idle_more/D`` (top) 1     269.8         133.8         52.9         64.4
===================================== ===== ============= ============= ============ ============

The residue's new mux costs its endpoints 37 ps and is the ECO's worst
changed path, still 8 ps above the tile's worst path of release 1.1.

.. image:: ../doc/images/mcast_tile_eco.png
   :width: 500
   :alt: Tile cells after the ECO, new cells in red

The tile after the ECO (run eco-lock, ``make eco-picture``), start cells in
grey and the 1,338 cells that the ECO added in red, around the two aligners
and their FIFO heads.

Frozen figures
--------------

Both ECO configurations keep ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` in ``[frozen]``, against release 1.1's
``7_eco.def``. ``placement`` is left out, because the patch removes the
gates of the replaced cones and the fill cells where new cells go. The
functional ECO's own check finds every start cell in place, and stops the
stage otherwise. In run v1.2 sign-off's ``cells_moved`` still counted one in
the tile: the input buffer ``input102`` of ``pkt_values[43]`` stood one site
(0.054 um) east of its place in ``9_eco``.

The cause was found by running the hold stage on run v1.2-repeat's
``8_change`` with the place of ``input102`` printed after each insertion. It
moved at the insertion of the buffer ahead of ``u_input.in_bytes[52]``, not
in the stage's detailed placement, which reported no displacement: with
incremental routing open, an inserted buffer is made legal at once, and the
one for ``in_bytes[52]`` was placed over ``input102``, which was shifted one
site to make room. The same insertion on the same database without
incremental routing left the buffer unlegalized at its load and moved
nothing. Since commit 4143f5d the hold stage of release 1.2
(``ECO_LOCK_START = 1``) locks every placed start cell for its insertions and
releases them before its own legalization. The buffer then goes to free
sites 1.5 um west and two rows north, and no start cell moves: in the
scratch run of the stage with the lock, no cell of ``8_change`` moved and
the detailed route ended with no violation, and in the build of the fix
(run eco-lock) none of the 24,681 cells that ``7_eco`` and ``9_eco`` share,
fill cells aside, moved. Release 1.1's hold stage runs as
before, and its ``7_eco`` DEFs are unchanged at both levels (compared with
run v1.2-repeat's, stamps aside). The top's ``9_eco`` is unchanged too.

The sign-off figures of each level are in the record Run v1.2, the release.

What was not done
-----------------

- No spare cells exist, and none were added for a later ECO.
- The ECO's cells are placed where the freed sites are, and 425 of the tile's
  new cells were legalized more than 12 rows from their first place (at most
  13.4 um), which repair and the SLVT swaps then made good.
