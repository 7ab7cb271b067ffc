# A mode file sets mcast_mode and its case analysis, then reads this file. The
# flow reads it alone, with scan_en and test mode left free.
if {![info exists mcast_mode]} { set mcast_mode flow }
source /opt/signoff/sdc.tcl

# CORE CLOCK
set clk_period [expr {$mcast_mode eq "shift" ? 10000.0 : 909.0}]
create_clock -name clk -period $clk_period [get_ports clk]

# AXI CLOCK
# The gate passes one clk pulse in two, chosen by axi_phase. Scan shift opens
# the gate on every cycle, so axi_clk exists only outside shift.
set axi_gate_output [get_pins {u_axi_clock_gate.u_icg/GCLK}]
if {$mcast_mode ne "shift"} {
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
}

# TEST CLOCK
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, which every corner takes.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Ingress, links and AXI4-Lite have budgets of their own at speed. In shift
# every port takes the general share of the 10 ns period, and the AXI ports,
# whose gate is then open, count against clk.
set core_reference [at_mean_arrival clk]
set core_share [expr {0.3 * $clk_period}]
if {$mcast_mode eq "shift"} {
    set ingress_budget $core_share
    set link_budget $core_share
    set axi_budget $core_share
    set axi_reference $core_reference
} else {
    set ingress_budget 360
    set link_budget 450
    set axi_budget 820
    set axi_reference [at_mean_arrival axi_clk]
}

# INGRESS
set ingress_inputs [get_ports {act_valid act_data[*] act_last}]
set_input_delay {*}$core_reference -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_reference -min 0 $ingress_inputs
set_output_delay {*}$core_reference -max $ingress_budget [get_ports act_ready]
set_output_delay {*}$core_reference -min 0 [get_ports act_ready]

# CORE LINKS
set_input_delay {*}$core_reference -max $link_budget [get_ports link_credit[*]]
set_input_delay {*}$core_reference -min 0 [get_ports link_credit[*]]
set link_outputs [get_ports {link_valid[*] link_data[*] link_bytes[*] link_last[*] link_tag[*] link_ready[*]}]
set_output_delay {*}$core_reference -max $link_budget $link_outputs
set_output_delay {*}$core_reference -min 0 $link_outputs

# PHASE, SCAN
set core_inputs [get_ports {axi_phase scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max $core_share $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $core_share [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out[*]]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# TEST ACCESS PORT
set tap_reference [at_mean_arrival tck]
set tap_share [expr {0.3 * 20000}]
set_input_delay {*}$tap_reference -max $tap_share [get_ports {tms tdi}]
set_input_delay {*}$tap_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_reference -max $tap_share [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_reference -min 0 [get_ports {tdo tdo_en}]

# ASYNCHRONOUS RESETS
# rst_n and trst_n assert asynchronously and are released through
# synchronizers, so they are bounded to one core cycle rather than timed
# against a clock, and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# FLOW ONLY
# The flow leaves scan_en free so that shift paths get hold repair. Only
# shift moves it, and the shift mode times it at 10 ns, so the flow does not
# build its tree for the 909 ps period.
if {$mcast_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# TAP CROSSINGS
# tck is asynchronous to clk. The BIST selection crosses into a two stage
# synchronizer of the clk domain, and the scan mode bit, static during a test,
# into the single flop test_mode. BIST status crosses back into the TAP's
# synchronizers. Each crossing is held to one core cycle and has no hold
# check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
