# the hold step's routed database: fill, checks, extraction and timing after
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_hold_routed.odb 5_5_eco_hold_placed.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_hold.txt a]
proc say {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}
# worst slacks from the path search, as in flow/eco_vt.tcl, since worst_slack can misread a
# swapped flop's data pin
proc wns {kind} {
  set worst [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "no constrained $kind path found"
  }
  return [format %.2f [get_property [lindex $worst 0] slack]]
}

# The copied wires cannot take antenna diodes without another route, so a violation stops here.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_hold_antennas.log]} {
  utl::error FLW 986 "the hold buffers' nets break the antenna rules"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 987 "the hold step left nets unrouted"
}

# The crop saw its neighbours only as obstructions, so the router's own checker runs once more on
# the whole block, over the area of the copied nets' guides. It also lists older markers there
# that the full route left (88 on full-7), so only markers on the hold step's nets and cells count.
set nets_file [open $::env(RESULTS_DIR)/5_5_eco_hold.nets]
set names [string trim [read $nets_file]]
close $nets_file
set area {}
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x1 y1 x2 y2
    set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
set drc_report $::env(REPORTS_DIR)/5_eco_hold_check_drc.rpt
file delete $drc_report
drt::check_drc -box $area -output_file $drc_report
if {![file exists $drc_report]} {
  utl::error FLW 988 "the router's checker wrote no report"
}
set drc_file [open $drc_report]
set markers 0
set own 0
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regsub {^(net|inst):} $source {} object] && ($object in $names || [string match eco_hold_* $object])} {
        incr own
        break
      }
    }
  }
}
close $drc_file
say "check_drc over \{$area\} (dbu): $markers markers, $own on the hold step's nets and cells"
if {$own > 0} {
  utl::error FLW 989 "the hold step's wires or cells break $own design rules ($drc_report)"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# extraction and timing after
# The database is written first: the extractor rewrites the wires in memory. The via resistances
# are those of flow/eco_extract.tcl.
set tech [ord::get_db_tech]
foreach {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_hold.spef
}

# the loads at the ends of the chains
foreach inst [$block getInsts] {
  if {![string match eco_hold_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match eco_hold_* [[$iterm getInst] getName]]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    say [format "after extraction: %s hold %.2f ps, setup %.2f ps" [get_full_name $pin] \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}
say "after: setup [wns max] ps, hold [wns min] ps"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_eco_hold_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_eco_hold_setup.rpt
close $report
