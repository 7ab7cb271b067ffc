Reset from unknown
==================

The reset bench starts a level with every flop, latch and SRAM word unknown
and applies only the reset. From the end of that reset it checks, at every
falling edge of ``clk``, that no control output is unknown. While a reset is
asserted it also checks that ``act_ready``, ``link_valid`` and
``link_ready`` are low from the second ``clk`` edge, and the AXI ready and
valid outputs from the second ``axi_clk`` edge. While ``rst_n`` is low every
functional input is unknown too (``act_*``, the AXI inputs, ``link_credit``
and the tile's ``pkt_*``). Only the clocks, the resets, ``axi_phase``,
``scan_en`` and the TAP inputs stay known. Each case ends with a short stream
whose flits are compared byte by byte at the cores.

============ ==================================================================
Level        Control outputs checked
============ ==================================================================
mcast_tile   ``link_valid``, ``link_ready``, ``pkt_free``, ``credit_err``
mcast_top    ``act_ready``, ``link_valid``, ``link_ready``, ``link_last``,
             ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
             ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``,
             ``s_axi_rresp``, and ``tdo_en`` once the TAP has been reset
============ ==================================================================

==== ========================================================================
Case What is applied
==== ========================================================================
a    ``rst_n`` and ``trst_n`` from the unknown start, ``trst_n`` held 10 cycles
     past ``rst_n``. Then four full-density groups to cores 0 and 15 (at the
     tile, four packets to both cores).
b    Top only. ``trst_n`` high and ``tck`` idle throughout, so the TAP keeps
     its unknown state, and only ``rst_n``. ``ID``, ``STATUS`` (BIST not
     selected) and both counts are read, then the same stream as in case a.
c    Case a, then a 40-group tile, and ``rst_n`` alone in its middle (at the
     top 6 of its flits were out at core 0 when ``rst_n`` fell). After the
     reset the registers read their reset values, and a new 3-group tile
     reaches core 0 with no stale flit before it.
==== ========================================================================

Run
---

``make checks-sim`` at commit 553c7d4. The netlists came from the flow runs
then in the build folders, built from working trees with uncommitted edits,
so they are named by file and checksum rather than by commit. The RTL runs
read the working tree, which then held an uncommitted edit of the reader.

======================== ================================================== ============
Netlist                  File (time written, first 12 digits of SHA-256)    Cases
======================== ================================================== ============
tile RTL                 ``designs/mcast_tile.json`` files                  a, c pass
tile synthesized         ``build/tile/synth/mcast_tile.v`` (06:09,          a, c pass
                         015c8f7899b9)
tile final               ``build/tile/.../6_final.v`` (05:48, 2756d80a317b) a, c pass
top RTL                  ``designs/mcast_top.json`` files                   a, b, c pass
top synthesized          ``build/top/synth/mcast_top.v`` (06:10,            a, b, c pass
                         2ab0547222be) with the synthesized tile
top final                ``build/top/.../6_final.v`` (06:13, fd48bf461f73)  a, b, c pass
                         with the final tile
======================== ================================================== ============

Netlists run with the kit's Verilog cell models, timing paths and checks off.
The kit models its RVT cells only, so ``scripts/cell_models.py`` repeats each
model under the LVT and SLVT names in the build folder. The SRAMs are the
bench's own models (``tb/fakeram_256x128.sv``, ``tb/fakeram7_256x32.sv``),
whose memory starts unknown and whose read data is unknown while idle.

Seen to fail
------------

``make checks-selftest`` at the same commit. The damaged netlists are made by
``scripts/netlist_fault.py --unreset PORT``, which feeds the flop behind the
port from its own output, so that the reset never reaches it.

=============================================== ==========================================================
Bad input                                       What the check printed
=============================================== ==========================================================
Final tile, flop of ``link_ready[0]`` unreset   ``cycle 2: unknown control output: ... link_ready xx``
Final top, flop of ``act_ready`` unreset        ``cycle 20: unknown port control: act_ready x ...``
Final top, flop of ``s_axi_bvalid`` unreset     ``cycle 20: unknown AXI control: ... bvalid x ...``
Netlist path that does not exist                ``no netlist /nonexistent/mcast_tile.v``
Truncated netlist                               ``XSIM mcast_tile case a: FAIL, exit 1, no verdict``
=============================================== ==========================================================

Not checked
-----------

- The data outputs (``link_data``, ``link_bytes``, ``link_tag``,
  ``s_axi_rdata``, ``tdo``) are not checked for unknowns, except the bytes of
  each valid flit, which are compared.
- One reset length per level (20 cycles at the top, 8 at the tile) and one
  point of ``rst_n`` in mid-traffic.
- In case b ``tdo_en`` stays unknown, as expected of an unreset TAP, and is not
  checked.
- The placed netlists are not run. No timing is simulated.
