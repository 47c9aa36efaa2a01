source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
load_design 5_3_fillcell.odb 5_1_grt.sdc

# The flow's constraints as written after the tree, with port budgets from the mean arrival.
# They are not sourced again: OpenSTA crashes once an input delay with a reference pin is replaced.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changed {}
remove_fillers
global_route -start_incremental

# the port that clocks a net, through clock gates and buffers
proc clock_port {net} {
  foreach term [$net getBTerms] {
    return [$term getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# a flop of another clock or an asynchronous input within a few gates before the net
proc foreign_before {net domain depth} {
  foreach term [$net getBTerms] {
    if {[$term getName] in [dict get {clk {rst_n hresetn} hclk {rst_n}} $domain]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} {
      set clock [$driver findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_port [$clock getNet]] ne $domain}]
    }
    if {$depth == 0} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          [foreign_before [$input getNet] $domain [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc foreign_fed {inst} {
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  return [foreign_before [[$inst findITerm D] getNet] $domain 4]
}

# the scan input pin that a net reaches, through hold and repair buffers
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return $iterm
    }
    if {[string match scan_out_gate_* [$inst getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [next_scan_pin [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# chain ends
# A chain whose last flop takes its data from another clock gets the last other flop of the
# chain moved to its end, so that no synchronizer's first stage drives a scan output.
set report [open $::env(REPORTS_DIR)/5_eco_scan_chains.txt w]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set chain {}
  set pin [next_scan_pin [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$pin ne "" && ![string match scan_out_gate_* [[$pin getInst] getName]]} {
    lappend chain [$pin getInst]
    set pin [next_scan_pin [[[$pin getInst] findITerm QN] getNet]]
  }
  if {$pin eq ""} {
    utl::error FLW 931 "chain $index does not reach its scan output gate"
  }
  set gate_pin $pin
  set last [expr {[llength $chain] - 1}]
  set keep $last
  while {$keep >= 0 && [foreign_fed [lindex $chain $keep]]} {
    incr keep -1
  }
  if {$keep < 0} {
    utl::error FLW 932 "chain $index: every flop is fed from another clock"
  }
  if {$keep != $last} {
    set moved [lindex $chain $keep]
    set after [lindex $chain [expr {$keep + 1}]]
    set into_moved [[$moved findITerm SI] getNet]
    set into_after [[$after findITerm SI] getNet]
    set into_gate [$gate_pin getNet]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $into_moved
    [$moved findITerm SI] disconnect
    [$moved findITerm SI] connect $into_gate
    $gate_pin disconnect
    $gate_pin connect $into_after
    lappend changed $into_moved $into_after $into_gate
    set chain [concat [lreplace $chain $keep $keep] [list $moved]]
    utl::info FLW 933 "chain $index: [[lindex $chain end] getName] moved to the chain end"
  }
  set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
  puts $report [format "%2d %-5s %5d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# timing repair on the routed wires
# Parasitics come from extraction of the routed database, so that repair sees the wires that
# sign-off will see.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# port registers back near the mean clock arrival, before repair sees the new clock times
source $flow_dir/port_taps.tcl
lappend changed {*}[port_taps]

source $flow_dir/bank_gates.tcl
# Slew is repaired on the extracted wires: on full-1 the placement estimate showed 1 slew miss
# where sign-off counted 119. Nets that repair adds carry no parasitics until the next extraction.
repair_design_helper
repair_timing_helper

# legalize only the new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed, or whose cells were resized or moved
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed [$iterm getNet]
    }
  }
}
set changed [lsort -unique $changed]
utl::info FLW 934 "[llength $changed] nets rerouted by the ECO"

# reroute the changed nets
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
report_tns

# The router runs in a process of its own (flow/eco_route.tcl): in this one the extracted
# parasitics and the timing graph hold about 3.5 GB more, and full-1's router alone peaked near
# 44 GB of the machine's 47.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
