# Clock tree set-up
# The platform estimates clock wires at 51 ohm/um, about M1's. The trunks run
# on M4 and above, so the tree is sized against M5.
set_wire_rc -clock -layer M5
