# setup margin for the repair after global routing
# In full-2 sign-off's slack was a median of 26 ps below this stage's estimate on the 75 failing
# endpoints (coupling on long data nets, vias on M2 and M3, and a clock estimate up to 67 ps long
# behind ICGx1 gates), so this repair aims 30 ps above zero. The clock's own wires take the
# layers' RC from the global routes here, so no wire RC is set for them.
set ::env(SETUP_SLACK_MARGIN) 30

# layer adjustments
# After the first pass of detailed routing in full-1, 48,000 of 55,000 violations lay on M2 and
# M3 (end-of-line keep-outs above all), while global routing used M5 to M7 at 2 to 21%. Global
# routing now leaves more of M2 and M3 free and moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# non-leaf clock nets on M5 and M6
# The trunk, taps, memory branch and the tree builder's upper levels stay on the layers of the
# clock tree stage's wire estimate. Left free on rel-5 they ran on M4 around the banks and on M6,
# and the memory clock pins came 17 to 26 ps later than the estimate (runs/tree-trace-1.rst).
set_routing_layers -clock M5-M6
