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

# hold margin into the memories for this stage's repair
# This stage's estimate puts the memories' clock pins earlier after the registers than the routed
# wires do. On tree-14 the bank clock pins came +18.5 to +26.2 ps after the registers' mean at FF
# routed, against +6.5 to +14.0 ps here (12.0 to 12.2 ps later), and the stack's 7.8 ps later;
# sign-off then read hold +1.22 ps into bank a0 on a path that this stage's repair had left at its
# 10 ps margin. The repair here therefore reads hold at the nine memories' clock pins with the
# SDC's 8 ps of hold uncertainty and 15 ps more (the 12.2 ps and a rounding), and only there.
# The figure replaces the clock's own at those pins, so the step checks that one bank input's hold
# slack moves by exactly the 15 ps. flow/grt_post.tcl takes it off before the stage writes its SDC,
# so that detailed routing, the ECO stage and sign-off read the SDC's figure.
set ::memory_hold_extra 15.0
set ::memory_hold_uncertainty [expr {8.0 + $::memory_hold_extra}]
set ::memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*" *] -filter "name==clk"]
set ::memory_hold_probe [get_pins {u_record_buffer.bank_a0.u_macro/wd_in[0]}]
if {[llength $::memory_clock_pins] != 9} {
  utl::error FLW 930 "[llength $::memory_clock_pins] memory clock pins found, 9 expected"
}
proc memory_hold_step {command} {
  set before [get_property $::memory_hold_probe slack_min]
  uplevel #0 $command
  set step [expr {$before - [get_property $::memory_hold_probe slack_min]}]
  utl::info FLW 931 [format "memory hold margin: %s moves the bank input's hold by %.3f ps" [lindex $command 0] $step]
  return $step
}
set step [memory_hold_step [list set_clock_uncertainty -hold $::memory_hold_uncertainty $::memory_clock_pins]]
if {abs($step - $::memory_hold_extra) > 0.01} {
  utl::error FLW 932 [format "the memory hold margin moved the bank input's hold by %.3f ps, not %.1f: the SDC's hold uncertainty is not 8 ps" $step $::memory_hold_extra]
}
