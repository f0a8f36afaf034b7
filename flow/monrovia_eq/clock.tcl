# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at about 19 ohm/um, so the estimate follows M5.
set_wire_rc -clock -layer M5
