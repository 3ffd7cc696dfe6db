# Clock wires estimated on M5
# The platform's clock estimate is 51 ohm/um; the tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
