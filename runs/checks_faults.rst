Own checks as sign-off faults
=============================

The project's own checks (scan shift, scan mode, reset from unknown, BIST
through the TAP, flat timing, clock report, Vt share, floorplan figures, the
layout check and the path report) each have a self-test that feeds them a bad
input. Sign-off's ``faults`` check now plants the same inputs: each
``[[fault]]`` of ``signoff/mcast_tile.toml`` and ``signoff/mcast_top.toml``
damages a copy of the project and its build, and the check's own make target
must then fail with its message, while it passes on a clean copy.

The builds use the self-test's tools (``scripts/netlist_fault.py``,
``tests/cases/bad_inputs.py``) and case files in place, on the copy's final
results. The two SRAM faults of the BIST check are bench patches in
``tests/faults/``. Each command runs on one thread, since sign-off runs four
faults side by side, and each fault lists the built files over 1 MB that it
reads, so that a full build folder is copied only in part.

Faults
------

=================================== ======================== ===============================================
Fault                               Check (make target)      Planted input
=================================== ======================== ===============================================
``tile_slvt_over``                  ``vt-share``             every second RVT or LVT cell made SLVT
``tile_unknown_cell``               ``vt-share``             one inverter of an unknown Vt
``tile_netlist_missing_vt``         ``vt-share``             final tile netlist removed
``tile_netlist_missing_sim``        ``reset-xsim``           final tile netlist removed
``tile_netlist_unreadable``         ``reset-xsim``           ``tests/cases/checks_broken_netlist.v``
``tile_link_ready_unreset``         ``reset-xsim``           flop behind ``link_ready[0]`` holds its state
``tile_chain_short``                ``scan-shift``           chain 2 skips its middle flop
``tile_chain_file_missing``         ``scan-shift``           chain file removed
``tile_chain_line_garbled``         ``scan-shift``           ``tests/cases/checks_garbled_chains.tsv``
``tile_layout_flop_unchained``      ``check-layout``         one flop line dropped from the chain file
``tile_floorplan_utilization``      ``floorplan-figures``    every tenth row removed from the placed DEF
``top_act_ready_unreset``           ``reset-xsim``           flop behind ``act_ready`` holds its state
``top_bvalid_unreset``              ``reset-xsim``           flop behind ``s_axi_bvalid`` holds its state
``top_chain_short``                 ``scan-shift``           chain 29 skips its middle flop
``top_reset_sync_scanned``          ``scan-mode``            reset synchronizer spliced into chain 29
``top_scan_mode_probe_missing``     ``scan-mode``            watched synchronizer stage renamed
``top_bist_stuck_cell``             ``bist-netlist``         bit 0 of word 0x5A stuck in all six SRAMs
``top_bist_fault_lost``             ``bist-netlist``         the SRAM named to the bench keeps the bit
``top_floorplan_channel``           ``floorplan-figures``    ``u_tile_5`` and the tiles east of it moved
``flat_spef_missing``               ``flat-timing``          top SPEF removed
``flat_tile_unlinked``              ``flat-timing``          one tile inverter of an unknown Vt
``flat_tile_net_unannotated``       ``flat-timing``          one tile net dropped from its SPEF
``flat_slow_cells``                 ``flat-timing``          ``tests/cases/slow_cells.sdc`` derate appended
``clock_tile_netlist_missing``      ``clock-report``         final tile netlist removed
``clock_late_tile``                 ``clock-report``         ``tests/cases/late_tile_clock.sdc`` appended
``paths_no_clock``                  ``worst-paths``          ``tests/cases/no_clock.sdc`` as func constraints
=================================== ======================== ===============================================

The flat timing, clock report and path report faults run in func at the slow
corner only.

Run
---

``signoff run signoff/mcast_tile.toml --only faults -j 4`` at commit 89a6d88
and the same for the top at commit 7355983, on a build folder that holds copies of run
release-3's final netlists, SPEFs, placed DEFs, chain files and tile views
(commit ec660ce):

.. code-block:: text

   PASS  faults       11 of 11 items passed, 10 s
   SIGNOFF PARTIAL mcast_tile (not signed off): 1 passed; ...
   PASS  faults       15 of 15 items passed, 825 s
   SIGNOFF PARTIAL mcast_top (not signed off): 1 passed; ...

Every item reads ``the command exited with 2 and printed`` its message. The
clean runs passed with their usual last lines (for example
``flat_timing: passed func at slow`` and ``BIST_STATUS 01111101`` for the run
that expects ``u_set0_value1`` to fail). The top took 14 minutes on a shared
machine, nearly all in the clean and faulty flat timing and clock report
sessions on one thread each. The simulation faults take seconds.

Left as self-tests only
-----------------------

- ``floorplan-missing``: the floorplan figures target names the placed DEF as
  a prerequisite, so make stops with its own message before the script can
  report the missing input. The case stays in ``make checks-fig-selftest``.
- ``simulation_timeout``: only the make setting ``SIM_TIMEOUT`` makes a run
  time out. A planted hang would hold a thread for the full 900 s limit. The
  case stays in ``make checks-selftest``.
- The top's layout check fails on the clean top already (utilization, in
  ``signoff/pending``), so no fault can show it turn from pass to fail. The
  tile's layout check carries the fault instead.
- ``bist_fault_unexpected`` and ``bist_flag_stays`` keep their self-test
  cases. The faults above plant the same two outcomes through the bench's
  SRAM model instead of the bench's plusargs.
