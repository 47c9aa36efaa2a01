# clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
