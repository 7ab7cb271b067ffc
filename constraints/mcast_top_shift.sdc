set mcast_mode shift

# scan_en is held high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

# Test mode is set through the TAP before the load and held. The register
# keeps its complement on QN.
set_case_analysis 0 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc
