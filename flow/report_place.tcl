source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 2_floorplan.sdc

# functional mode, with the test controls held low as sign-off holds them
source $::env(CONSTRAINTS_DIR)/func.sdc
estimate_parasitics -placement

# setup, which binds at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -through [get_pins -hierarchical */rd_out*] -digits 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold before any hold repair
report_worst_slack -min -digits 1

# area and threshold voltages
report_design_area
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "cells %-3s %6d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max($total, 1)}]]
}
