set mcast_mode bist

# Memory BIST runs on the functional clocks with no shift.
set_case_analysis 0 [get_ports scan_en]

# A BIST start is refused while test mode is set, so it is clear here. The
# register keeps its complement on QN.
set_case_analysis 1 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc
