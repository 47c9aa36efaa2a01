# clock wires on M5 for the repair after global routing
set_wire_rc -clock -layer M5

# layer adjustments
# After the first pass of detailed routing in full-1, 48,000 of 55,000 violations lay on M2 and
# M3 (end-of-line keep-outs above all), while global routing used M5 to M7 at 2 to 21%. Global
# routing now leaves more of M2 and M3 free and moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
