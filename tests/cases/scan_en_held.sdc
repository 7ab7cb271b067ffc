# Shift with scan_en held at 1, as the mode was first written, so that no path
# from scan_en is timed
set mcast_mode shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_test.u_test_ctrl.test_mode*/QN}]

source constraints/mcast_top.sdc
