source constraints/mcast_top_func.sdc

# The first clock buffer inside u_tile_3 is made 150 ps slow, so that tile's
# flops arrive late against the top's.
set entry {}
foreach pin [get_pins -of_objects [get_nets u_tile_3/clk]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
    lappend entry $pin
  }
}
foreach pin $entry {
  set driver [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -cell -from $pin -to $driver 150
}
