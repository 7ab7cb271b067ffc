# A mode's constraints read onto the final netlist and written back as plain
# SDC, with the reference pins and every Tcl variable resolved.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(LEVEL)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source $::env(SDC_FILE)
write_sdc -digits 4 $::env(OUTPUT_FILE)

# The values are in the cell library's units, which write_sdc does not state.
set stream [open $::env(OUTPUT_FILE)]
set body [read $stream]
close $stream
set stream [open $::env(OUTPUT_FILE) w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $body
close $stream
