set mcast_mode shift

# scan_en is left free. Launch-off-capture drops it in the dead cycle after the
# last load edge and raises it again before the first unload edge, one shift
# cycle each, so its fall and rise are timed to every scan enable, clock gate
# test enable and scan_out gate at the shift period.

# The AXI gate takes scan_en on its test enable too, and its gating check times
# both edges against clk. No axi_clk is made here, so the flops behind the gate
# stay on clk through it. Every shift edge reaches them, and a launch pulse that
# axi_phase holds back only gives their scan enables more time.

# Test mode is set through the TAP before the load and held. The register
# keeps its complement on QN.
set_case_analysis 0 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc

# RESET GATE
# The ready gate puts the reset synchronizer in act_ready's fan-in. Its
# exceptions join only where the gate is present, so that release 1.1 is timed
# as before.
set act_ready_sources [lmap pin [get_fanin -to [get_ports act_ready] -startpoints_only -flat] {get_full_name $pin}]
if {[lsearch -glob $act_ready_sources {u_reset_sync.*}] >= 0} {
  source [file join [file dirname [info script]] mcast_top_reset.sdc]
}
