Worst paths of the release-3 top
================================

The top's scan chains pass through lockup latches where a chain enters a tile
or changes clock branch. At 909 ps these latches borrow, and sign-off then
reports a setup slack of exactly 0.0 ps in func, capture and bist, which hides
the margin of every other path. ``make worst-paths`` reports the worst path of
each kind with the latches left out, so that the real setup and hold margins
of the top can be read.

The report times the top's final netlist with its own SPEF, and each tile and
SRAM as a Liberty macro, as sign-off does. Setup is read at SS and hold at SS
and FF, one session for each mode and corner. Only edge-triggered flops and
the clocked pins of the tiles and SRAMs count as registers, so no path that
starts or ends at a latch is reported. The path groups are:

================== ==========================================================
Group              Paths
================== ==========================================================
flop to flop       top flop to top flop
macro to flop      tile or SRAM output to top flop
flop to macro      top flop to tile or SRAM input
input to register  input port to top flop, tile or SRAM (``clk`` and ``tck``
                   left out)
register to output top flop, tile or SRAM to output port
================== ==========================================================

A group without a path, a path report without start, end or slack, or a
missing line in the log fails the target.

Run
---

``make worst-paths`` at commit de91181 on four threads, on run release-3's
final top netlist and SPEF (``6_final.v``, ``6_final.spef``) and the tile's
release-3 Liberty views (``mcast_tile_SS.lib``, ``mcast_tile_FF.lib``),
copied from that run's build. The DEF was not read, since the timer needs
only the netlist and its parasitics. The eight sessions took 5 minutes.

Capture and bist give the same figures as func in every row. Their
constraints differ from func only in the case value of the test mode register
(capture) or not at all (bist). Slacks are
in ps. Figures on paths into or out of an SRAM rest on its typical-only view
and are estimates.

Func, capture and bist
~~~~~~~~~~~~~~~~~~~~~~

================== ====== ====== ============================================ ============================================
Group              Check  Slack  Startpoint                                   Endpoint
================== ====== ====== ============================================ ============================================
flop to flop       SS set   17.7 ``u_root.skid_count[2]``                     ``u_root.credit[8][0]/D``
flop to flop       SS hld   28.5 ``u_packer.write1_data[67]``                 ``u_packer.write1_data[34]/SI``
flop to flop       FF hld   10.8 ``u_axi_regs.s_axi_rdata[6]``                ``u_axi_regs.write_data[1]/SI``
macro to flop      SS set   54.0 ``u_set1_bitmap.u_ram`` (estimate)           ``u_reader.base_byte[2]/D``
macro to flop      SS hld  116.5 ``u_tile_3``                                 ``u_root.credit[6][1]/D``
macro to flop      FF hld   50.6 ``u_tile_3``                                 ``u_root.credit[6][1]/D``
flop to macro      SS set   58.5 ``u_reset_sync.stages[5]``                   ``u_tile_3/rst_n``
flop to macro      SS hld   85.2 ``u_packer.write1_data[6]``                  ``u_set0_value1.u_ram/wd_in[6]`` (estimate)
flop to macro      FF hld   18.3 ``u_packer.write1_data[120]``                ``u_set1_value1.u_ram/wd_in[120]`` (estimate)
input to register  SS set   36.2 ``act_valid``                                ``u_ingress.group_count[2]/D``
input to register  SS hld   36.8 ``scan_in[0]``                               ``u_axi_regs.s_axi_rdata[30]/SI``
input to register  FF hld   13.8 ``link_credit[11]``                          ``u_tile_5/link_credit[1]``
register to output SS set  108.4 ``u_tile_7``                                 ``scan_out[42]``
register to output SS hld  109.1 ``u_axi_regs.s_axi_bvalid``                  ``s_axi_bvalid``
register to output FF hld   40.9 ``u_tile_3``                                 ``link_data[1024]``
================== ====== ====== ============================================ ============================================

Shift
~~~~~

================== ====== ====== ============================================ ============================================
Group              Check  Slack  Startpoint                                   Endpoint
================== ====== ====== ============================================ ============================================
flop to flop       SS set  540.4 ``u_test.u_tap.scan_mode`` (``tck``)         ``u_test.u_test_ctrl.test_mode/D``
flop to flop       SS hld   28.5 ``u_packer.write1_data[67]``                 ``u_packer.write1_data[34]/SI``
flop to flop       FF hld   10.9 ``g_level1[1].u_stage.out_values[80]``       ``g_level1[1].u_stage.out_last/SI``
macro to flop      SS set 9241.3 ``u_tile_7``                                 ``u_root.credit[14][3]/D``
macro to flop      SS hld  116.5 ``u_tile_3``                                 ``u_root.credit[6][1]/D``
macro to flop      FF hld   50.6 ``u_tile_3``                                 ``u_root.credit[6][1]/D``
flop to macro      SS set 9149.5 ``u_reset_sync.stages[5]``                   ``u_tile_3/rst_n``
flop to macro      SS hld  140.5 ``g_level2[2].u_stage.out_values[80]``       ``u_tile_5/pkt_values[80]``
flop to macro      FF hld   52.8 ``g_level2[2].u_stage.out_values[80]``       ``u_tile_5/pkt_values[80]``
input to register  SS set  773.2 ``rst_n``                                    ``u_reset_sync.stages[0]/RESETN``
input to register  SS hld   47.8 ``act_data[74]``                             ``u_ingress.group_zeros_local[10][1]/D``
input to register  FF hld   14.4 ``link_credit[11]``                          ``u_tile_5/link_credit[1]``
register to output SS set 3822.9 ``u_test.u_tap.tdo_en`` (``tck``)            ``tdo_en``
register to output SS hld  117.6 ``u_tile_6``                                 ``link_data[1888]``
register to output FF hld   40.3 ``u_tile_3``                                 ``link_data[1024]``
================== ====== ====== ============================================ ============================================

Flop names are given without the suffix that synthesis adds (``$_SDFF_PP0_``
and the like). Every row meets its check. With the latches left out, the
top's worst setup margin at 1.1 GHz is 17.7 ps, on the root's credit counter.

The worst shift setup path
--------------------------

The +540 ps in shift is not a path of the 10 ns shift clock. Its startpoint
is the TAP's scan mode flop, clocked by ``tck``, and its endpoint is the test
control register on ``clk``. The constraints bound every ``tck`` to ``clk``
crossing by ``set_max_delay 909 -ignore_clock_latency`` in every mode, shift
included, so the path is in the path delay group and is measured against
909 ps, not against the shift period:

.. code-block:: text

   Startpoint: u_test.u_tap.scan_mode$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_test.u_test_ctrl.test_mode$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
      0.1162 v u_test.u_tap.scan_mode$_DFFE_PN0P_/QN (DFFASRHQNx1_ASAP7_75t_R)
      0.3519 ^ u_test.u_test_ctrl.test_mode$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)
      0.9090   max_delay
     -0.0127   library setup time
      0.5444   slack (MET)

The data takes 352 ps through an inverter, four buffers and the register's
AND gate. No clock edge, lockup latch, scan enable tree or port budget enters
it. The same path and slack lead the func, capture and bist reports at SS
too, behind the latch paths. The worst ``clk`` path in shift has more than
9 ns of slack, and the next worst path of the shift report is the TAP's
``tdo_en`` output (+3823 ps), launched on the falling edge of the 20 ns
``tck`` against a 6 ns output budget.

Comparison with sign-off
------------------------

``signoff run signoff/mcast_top.toml --only timing -j 4`` on the same
release-3 files passed all eight timing checks in 515 s, with the figures of
release-3's whole run unchanged: setup 0.0 ps in func, capture and bist
(latch paths) and +544.4 ps in shift, hold +28.9 ps at SS and +10.0 ps at FF
in func, and +6.9 ps at FF in shift. Its path reports list only the first few
paths of each group, all into lockup latches for ``clk``, so the per-endpoint
slacks that it writes beside them (``sta.tsv``) were read for the table below,
with latch endpoints and startpoints left out.

The report above is up to 12.7 ps more pessimistic than sign-off on setup.
The cause is the parasitics: sign-off extracts its own SPEF from the final
layout with its own via resistances, while the report reads the flow's SPEF.
Run again on sign-off's extracted SPEF (``make worst-paths PATH_MODES="func
shift" TOP_SPEF=build/so_timing/parasitics/SS.spef``, since its SS and FF
SPEF files are equal), the report gives sign-off's figures within 0.2 ps, on
the same paths:

=========================== ========== =============== ============ ==========================================
Func, worst                 Flow SPEF  Sign-off's SPEF Sign-off     Path
=========================== ========== =============== ============ ==========================================
flop to flop, SS setup      17.7       30.4            30.4         ``u_root.skid_count[2]`` to ``credit[8][0]``
input, SS setup             36.2       37.9            37.7         ``act_valid``
output, SS setup            108.4      94.8            95.0         ``scan_out[42]``
flop to flop, SS hold       28.5       29.4            29.4         ``u_packer.write1_data[67]`` to ``[34]``
input, SS hold              36.8       28.7            28.9         ``scan_in[0]`` to ``s_axi_rdata[30]``
output, SS hold             109.1      108.0           108.0        ``s_axi_bvalid``
flop to flop, FF hold       10.8       10.0            10.0         ``g_level1[1].u_stage.out_last`` (note 1)
input, FF hold              13.8       12.1            12.3         ``link_credit[11]``
output, FF hold             40.9       40.3            40.0         ``link_data[1024]``
shift, flop to flop, SS set 540.4      544.4           544.4        TAP scan mode to ``test_mode``
shift, output, SS setup     3822.9     3823.0          3823.0       ``tdo_en``
shift, input, FF hold       14.4       12.9            6.9          see note 2
=========================== ========== =============== ============ ==========================================

1. On the flow's SPEF the worst FF hold path is ``u_axi_regs.s_axi_rdata[6]``
   to ``write_data[1]/SI`` (10.8), which sign-off has at 10.7.
2. Sign-off's worst hold of the top, ``s_axi_wdata[11]`` to
   ``u_axi_regs.write_data[11]/D`` in shift at FF, is unconstrained in the
   report's timer: that register is a scan flop, and with ``scan_en`` held at
   1 the timer drops the check on its D pin. The report's worst shift input
   is then ``link_credit[11]``. Likewise ``scan_in[0]`` to
   ``s_axi_rdata[30]/SI`` (sign-off +30.4 ps in shift at SS) is not the
   report's worst shift input at SS (``act_data[74]``, +47.8). Why sign-off
   times the D pin in shift was not looked into.

The mean clock arrival that the port budgets count from also moves with the
parasitics, which accounts for the last 0.2 ps on the port rows.

Bad input
---------

``make checks-fig-selftest`` now includes ``paths-no-clock``: the report is
given constraints with drivers and loads but no clock
(``tests/cases/no_clock.sdc``), and must fail. It does:

.. code-block:: text

   worst_paths: FAIL no setup path flop_to_flop in func at slow
   worst_paths: FAIL no setup path macro_to_flop in func at slow
   worst_paths: FAIL no setup path flop_to_macro in func at slow
   worst_paths: FAIL no setup path input_to_register in func at slow
   worst_paths: FAIL no setup path register_to_output in func at slow
   worst_paths: 10 failures in func at slow
   selftest paths-no-clock: failed as expected

The same case is a fault in the top's sign-off configuration
(``paths_no_clock``), where the copy's func constraints are replaced by that
file.

Not checked
-----------

- Recovery and removal paths other than the ``rst_n`` one that the input row
  shows, and every path that starts or ends at a lockup latch, are left out by
  design. Sign-off checks them.
- The tiles' inside paths are seen only through their Liberty views.
- Only the worst path of each group and check is given. A group's second
  worst path can be close to it.

Run v1.0
--------

``make worst-paths`` on run v1.0's ECO netlist of the top, with the flow's
parasitics (7_eco.spef) and the tile's views of the same run. Capture and
bist gave the func figures. Slack in ps:

======= ====== ======= ===================== ======== =====================================================
Mode    Corner Check   Kind                  Slack    Start and end
======= ====== ======= ===================== ======== =====================================================
func    SS     setup   flop to flop          +31.5    ``u_root.skid_head[0]`` to ``u_root.credit[6][2]``
func    SS     setup   input to register     +54.8    ``act_data[40]`` to ``u_ingress.group_zeros_quarter``
func    SS     setup   register to output    +60.8    ``u_tile_7`` to ``scan_out[46]``
func    FF     hold    flop to flop          +15.0    ``g_level2[3]`` stage, scan input
func    FF     hold    input to register     +15.1    ``act_data[38]`` to ``u_ingress.group_data[38]``
func    FF     hold    register to output    +53.0    ``u_axi_regs.s_axi_bvalid`` to ``s_axi_bvalid``
shift   SS     setup   flop to flop          +620.1   ``u_test.u_tap.scan_mode`` to ``u_test.u_test_ctrl.test_mode``
shift   FF     hold    flop to flop          +15.0    ``g_level2[3]`` stage, scan input
shift   FF     hold    register to output    +66.5    ``u_tile_0`` to ``link_data[187]``
======= ====== ======= ===================== ======== =====================================================

The shift setup figure is again the ``tck`` to ``clk`` crossing into the test
control register, bounded at 909 ps in every mode, not a 10 ns shift path.
The ECO stage's hold buffers lifted every hold figure at FF to 15 ps or more.

Release 1.2
-----------

``make worst-paths FINAL_STAGE=9_eco PATH_TILE_VIEWS=build/tile/views_eco
THREADS=3`` on release 1.2's ECO netlist of the top, with the flow's
parasitics (``9_eco.spef``) and the tile's ECO views, in the release 1.2
build. The shift mode is the new one, with ``scan_en`` free (record Scan
enable timed in shift). The eight sessions took 6 min 30 s, and every group
had its path. Capture and bist gave the func figures in every row, and shift
gave them in every hold row but register to output. Slack in ps:

======= ====== ======= ================== ======== ===============================================================
Mode    Corner Check   Kind               Slack    Start and end
======= ====== ======= ================== ======== ===============================================================
func    SS     setup   flop to flop       +69.7    ``u_reader.read2_mask[3]`` to ``u_root.credit[0][3]/D``
func    SS     setup   macro to flop      +113.9   ``u_set0_value0.u_ram`` to ``u_reader.read2_window[112]/D``
                                                   (estimate)
func    SS     setup   flop to macro      +88.6    ``u_test.u_test_ctrl.bist_active`` to
                                                   ``u_set0_value1.u_ram/wd_in[80]`` (estimate)
func    SS     setup   input to register  +103.5   ``act_data[5]`` to ``u_ingress.group_zeros_local[3][0]/D``
func    SS     setup   register to output +157.2   ``u_tile_3`` to ``link_tag[23]``
func    SS     hold    flop to flop       +40.0    ``u_axi_regs.s_axi_rdata[15]`` to ``u_axi_regs.s_axi_rdata[6]/SI``
func    SS     hold    macro to flop      +129.2   ``u_tile_3`` to ``u_root.credit[6][0]/D``
func    SS     hold    flop to macro      +119.7   ``u_reader.bitmap_read_address[7]`` to
                                                   ``u_set0_bitmap.u_ram/addr_in[7]`` (estimate)
func    SS     hold    input to register  +27.9    ``act_valid`` to ``u_ingress.group_count[4]/D``
func    SS     hold    register to output +111.5   ``u_axi_regs.read_ready`` to ``s_axi_arready``
func    FF     hold    flop to flop       +15.0    ``g_level1[1].u_stage.out_values[74]`` to ``out_values[85]/SI``
func    FF     hold    macro to flop      +54.5    ``u_tile_3`` to ``u_root.credit[6][0]/D``
func    FF     hold    flop to macro      +30.4    ``u_reader.bitmap_read_address[7]`` to
                                                   ``u_set0_bitmap.u_ram/addr_in[7]`` (estimate)
func    FF     hold    input to register  +16.1    ``act_valid`` to ``u_ingress.group_count[4]/D``
func    FF     hold    register to output +51.7    ``u_axi_regs.s_axi_bvalid`` to ``s_axi_bvalid``
shift   SS     setup   flop to flop       +618.3   ``u_test.u_tap.bist_select`` (``tck``) to
                                                   ``u_test.u_sync_bist_select.stage1/D``
shift   SS     setup   macro to flop      +9204.9  ``u_set0_value0.u_ram`` to ``u_reader.read2_window[112]/D``
shift   SS     setup   flop to macro      +9179.6  ``u_test.u_test_ctrl.bist_active`` to
                                                   ``u_set0_value1.u_ram/wd_in[80]``
shift   SS     setup   input to register  +677.7   ``trst_n`` to ``u_test.u_sync_trst.stage1/D``
shift   SS     setup   register to output +3813.9  ``u_test.u_tap.tdo_en`` (``tck``) to ``tdo_en``
shift   SS     hold    register to output +105.9   ``u_axi_regs.read_ready`` to ``s_axi_arready``
shift   FF     hold    register to output +44.6    ``u_axi_regs.s_axi_bvalid`` to ``s_axi_bvalid``
======= ====== ======= ================== ======== ===============================================================

Every row meets its check. The shift setup rows are again the ``tck``
crossings and ``trst_n``, bounded at 909 ps, and the TAP's ``tdo_en``. The
paths from ``scan_en`` to the top's scan enables belong to the input to
register group but are far from its worst (setup over 5 ns, hold over
100 ps), and those to the ``scan_out`` ports run from an input to an output,
which this report does not group. Record Scan enable timed in shift gives
them all.

Against release 1.0 the func setup margin of flop to flop paths rose from
31.5 to 69.7 ps, on another path. Hold at FF stays at 15.0 ps, the margin
that the hold stages leave.

The shift figures cannot be compared with release 1.0's. With ``scan_en``
held at 1 this report's timer passed no rising ``clk`` edge through a clock
gate, so in shift it timed none of the flops and SRAMs behind one. Run again
on the same files with the old shift mode (``PATH_MODES=shift
PATH_SDC=tests/cases/scan_en_held.sdc``, 100 s), it misses the SRAM rows and
the AXI registers' scan hop. It gives +50.6 ps at FF for flop to macro, into
``u_tile_6/pkt_values[93]``, where the SRAM path has +30.4 ps, and +43.2 ps at
SS for flop to flop, in ``u_root``, where the AXI hop has +40.0 ps.
