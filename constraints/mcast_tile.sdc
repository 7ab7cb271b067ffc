# Times in ps, capacitance in fF.

if {![info exists tile_mode]} {
  set tile_mode func
}

# The layout flow leaves scan_en free so that shift paths get hold repair there too.
set scan_en_free [expr {[info exists ::env(FLOW_SCAN_EN_FREE)] && $::env(FLOW_SCAN_EN_FREE)}]

# Timing views are written without a driving cell, which the top would count twice.
set with_driver [expr {!([info exists ::env(VIEW_NO_DRIVER)] && $::env(VIEW_NO_DRIVER))}]

# CLOCK
if {$tile_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
if {$tile_mode ne "shift" && !$scan_en_free} {
  # Scan enable is static low outside shift, so function and capture time the
  # functional D inputs and the functional clock gate enables.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
if {$with_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PACKET BUS FROM THE TREE
set packet_inputs [get_ports {pkt_last pkt_bitmap[*] pkt_count[*] pkt_values[*] pkt_tag[*]}]
set_input_delay {*}$outside -max 650 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs

# pkt_valid and pkt_mask also enable the input register's clock gate, whose
# clock pin sits about 160 ps ahead of the registers' mean arrival, so they get
# less time outside.
set gate_inputs [get_ports {pkt_valid pkt_mask[*]}]
set_input_delay {*}$outside -max 500 $gate_inputs
set_input_delay {*}$outside -min 0 $gate_inputs

set root_outputs [get_ports {pkt_free[*] credit_err[*]}]
set_output_delay {*}$outside -max 700 $root_outputs
set_output_delay {*}$outside -min 0 $root_outputs

# RESET
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# CORE LINKS
set_input_delay {*}$outside -max 600 [get_ports {link_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_credit[*]}]

set link_outputs [get_ports {link_valid[*] link_data[*] link_bytes[*] link_last[*] link_tag[*] link_ready[*]}]
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SCAN
# Scan enable changes only between shift and capture, at the shift period. The
# layout flow times it at the functional period with no outside delay, which
# only asks for a buffer tree that reaches every scan flop in time.
if {$tile_mode eq "shift"} {
  set_input_delay {*}$outside -max 500 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
} elseif {$scan_en_free} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
