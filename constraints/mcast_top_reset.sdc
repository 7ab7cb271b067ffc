# The ready outputs are their registers ANDed with the synchronized reset. Its
# last stage rises only at an edge after which every ready register has been 0
# for two cycles or more, so the rise never reaches a port, and it falls only
# by its asynchronous clear, which the flat timing check bounds to 909 ps from
# rst_n. make ready-check checks the registers at every rise in each bench
# run.
set ready_outputs [get_ports {act_ready s_axi_awready s_axi_wready s_axi_arready link_ready[*]}]
set_false_path -from [get_cells {u_reset_sync.stages?5?*}] -to $ready_outputs
