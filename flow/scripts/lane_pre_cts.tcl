# Lane hook before the clock tree

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5
