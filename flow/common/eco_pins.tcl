proc endpoint_object {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  if {$object eq ""} {
    error "eco: endpoint $endpoint is not in the design"
  }
  return $object
}

# The pin that takes the delay. For an output port it is the input of the
# port's buffer.
proc load_pin {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    return $pin
  }
  set net [get_nets -of_objects [endpoint_object $endpoint]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: port $endpoint has [llength $driver] drivers"
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "eco: the driver of port $endpoint has [llength $inputs] inputs"
  }
  return $inputs
}

# Hardened blocks are timed from their Liberty here, which reads hold at
# their inputs better than flat timing does, so their pins get a margin of their own.
proc hold_margin {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {$master in $::env(ECO_BLOCKS)} {
      return $::env(ECO_BLOCK_HOLD_MARGIN)
    }
  }
  return $::env(ECO_HOLD_MARGIN)
}
