# PORT BUDGETS AFTER THE TREE
# Port delays now count from the mean clock arrival at the registers. The old
# ones, counted from the clock source, are removed first because a delay with a
# reference pin would stand beside them rather than replace them.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
