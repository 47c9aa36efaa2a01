# units: ps and fF, as the ASAP7 libraries give them

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ahb clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram Liberty views are typical only, so the macros get 10% each way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# test controls low in functional operation
# The implementation flow reads this file through flow.sdc, which leaves both controls free so
# that shift paths get hold repair and scan_en gets a buffer tree. Both controls are static in
# functional operation, test_mode then holds every scan output low, and shift setup at 10 ns is
# timed in the shift mode, so the flow drops only the setup checks at 1 ns from the controls and
# into the scan outputs.
if {[info exists ::test_controls_free]} {
  set_false_path -setup -from [get_ports {test_mode scan_en}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# port groups
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set ahb_inputs [concat [get_ports -filter "direction == input" s_ahb_*] [get_ports hresetn]]
set ahb_outputs [concat [get_ports -filter "direction == output" s_ahb_*] [get_ports irq]]
set test_outputs [get_ports {scan_out[*]}]

# loads
set_load 3 $axi_outputs
set_load 10 $ahb_outputs
set_load 5 $test_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# the flow's extra hold margin on data inputs (flow.sdc), none here
set input_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

# axi master, north edge
set_input_delay {*}$core -max 450 $axi_inputs
set_input_delay {*}$core -min $input_min $axi_inputs
set_output_delay {*}$core -max 450 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# ahb slave, its reset and the interrupt, west edge
set_input_delay {*}$fabric -max 2200 $ahb_inputs
set_input_delay {*}$fabric -min $input_min $ahb_inputs
set_output_delay {*}$fabric -max 2200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test ports, west edge
# Chains 0 to 14 hold the clk flops and chain 15 the hclk flops, so each chain's ports are given
# against its own clock. test_mode and scan_en reach both domains.
set test_controls [get_ports {test_mode scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 4000 $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$fabric -max 4000 -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min $input_min $core_scan_in
set_input_delay {*}$fabric -max 4000 $fabric_scan_in
set_input_delay {*}$fabric -min $input_min $fabric_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 4000 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# scan_in only reaches scan inputs, which capture nothing while scan_en is held low, so its
# setup is timed in the shift mode alone; its hold check stays
set_false_path -setup -from [get_ports {scan_in[*]}]

# core reset
# rst_n is asserted asynchronously and released through a synchronizer in each domain, so it
# has no port delay and is bounded instead
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Into the hclk synchronizer the bound is 0.5 ns: a START toggle that the fall clears in hclk must
# reach the clk synchronizer before the clk halves leave reset, and the specification's derivation
# for a 16 ns pulse (section Minimum lengths) counts 0.5 ns here and 0.5 ns on the crossing.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_cells {u_control_registers.u_ahb_core_reset.stage1$*}]

# crossings between clk and hclk
# The clocks are asynchronous and every crossing ends in a synchronizer or a handshake, so
# register-to-register crossings are bounded to one core period and their hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the first stages of the named pulse_sync synchronizers in the control registers
proc event_syncs {pairs} {
  set cells {}
  foreach pair $pairs {
    lappend cells {*}[get_cells "u_control_registers.$pair.u_sync.stage1\$*"]
  }
  return $cells
}
# The toggles of the eight event synchronizers race the resets: a toggle that one domain's reset
# clears must reach the other domain's synchronizer before that domain's half leaves reset. The
# derivations of the minimum lengths of rst_n and hresetn (specification, section Minimum lengths)
# count 0.5 ns on these paths.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock clk] \
  -to [event_syncs {u_done.u_request u_bist_done.u_request u_start.u_acknowledge u_bist_start.u_acknowledge}]
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock hclk] \
  -to [event_syncs {u_start.u_request u_bist_start.u_request u_done.u_acknowledge u_bist_done.u_acknowledge}]

# hresetn enters the core domain only through its reset synchronizer, and 2.2 ns of it are
# spent outside, so that crossing is bounded by three core cycles from the hclk edge. The
# derivation of hresetn's minimum length of one hclk cycle (specification, section Minimum
# lengths) counts these 3 ns and the 0.5 ns of the event toggles above. make reset-path-check
# shows on the netlist that no other clk register lies in hresetn's fan-out.
set_multicycle_path -setup 3 -from [get_ports hresetn] -to [get_clocks clk]
