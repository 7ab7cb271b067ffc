set mcast_mode func

# No shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is static and clear outside scan test. The register keeps its
# complement on QN.
set_case_analysis 1 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc

# RESET GATE
# The ready gate puts the reset synchronizer in act_ready's fan-in. Its
# exceptions join only where the gate is present, so that release 1.1 is timed
# as before.
set act_ready_sources [lmap pin [get_fanin -to [get_ports act_ready] -startpoints_only -flat] {get_full_name $pin}]
if {[lsearch -glob $act_ready_sources {u_reset_sync.*}] >= 0} {
  source [file join [file dirname [info script]] mcast_top_reset.sdc]
}
