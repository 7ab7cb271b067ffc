# The tree is routed on M5 and above, far lower in resistance than the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5
