source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)

# functional mode, with the test controls held low as sign-off holds them
# After the tree, the stage's own constraints are kept (port budgets from the mean arrival),
# since OpenSTA crashes once an input delay with a reference pin is replaced.
if {[regexp {^[456]_} $::env(REPORT_DB)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  source $::env(CONSTRAINTS_DIR)/func.sdc
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}
if {[string match 5_* $::env(REPORT_DB)] || [string match 6_* $::env(REPORT_DB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# setup at the slow corner and hold at the fast corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 30 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
