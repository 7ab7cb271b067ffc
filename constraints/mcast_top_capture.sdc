set mcast_mode capture

# At-speed capture pulses run with scan_en low.
set_case_analysis 0 [get_ports scan_en]

# Test mode stays set between load and capture. The register keeps its
# complement on QN.
set_case_analysis 0 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc
