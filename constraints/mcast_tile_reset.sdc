# link_ready is the ready register ANDed with rst_n. rst_n rises only at an
# edge after which that register has been 0 for two cycles or more, so the
# rise never reaches the port, and its fall is the top's asynchronous reset
# assertion, which the top bounds from its own rst_n port. make ready-check
# checks the register at every rise in each bench run.
set_false_path -from [get_ports rst_n] -to [get_ports {link_ready[*]}]
