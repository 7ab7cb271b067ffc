set mcast_mode func

# No shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is static and clear outside scan test. The register keeps its
# complement on QN.
set_case_analysis 1 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc
