# The ready outputs are their registers ANDed with the synchronized reset. Its
# last stage rises only at an edge after which every ready register has been 0
# for two cycles or more, so the rise never reaches a port, and it falls only
# by its asynchronous clear, which the flat timing check bounds to 909 ps from
# rst_n. make ready-check checks the registers at every rise in each bench
# run. The synchronizer's flop is found from the ports, because the netlist,
# database and DEF readers escape its bracketed name differently.
set ready_outputs [get_ports {act_ready s_axi_awready s_axi_wready s_axi_arready link_ready[*]}]
set reset_sync_clock_pins {}
foreach pin [get_fanin -to $ready_outputs -startpoints_only -flat] {
  if {[string match {u_reset_sync.*} [get_full_name $pin]]} {
    lappend reset_sync_clock_pins $pin
  }
}
set_false_path -from $reset_sync_clock_pins -to $ready_outputs
