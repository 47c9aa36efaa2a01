# clock wires on M5 for the repair after global routing
set_wire_rc -clock -layer M5
