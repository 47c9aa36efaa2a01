# hold buffers at the load pins of endpoints that the threshold swaps left under the hold target
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 5.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 3.0}]
file delete $::env(RESULTS_DIR)/5_5_eco_hold.nets $::env(RESULTS_DIR)/5_5_eco_hold_placed.odb \
  $::env(RESULTS_DIR)/5_5_eco_hold_routed.odb
set report [open $::env(REPORTS_DIR)/5_eco_hold.txt w]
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

# parasitics of the swapped database, whose wires are those that flow/eco_extract.tcl extracted
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $hold_target -sort_by_slack]
if {[llength $ends] == 0} {
  say "hold buffers: no endpoint under $hold_target ps after the swaps (hold [wns min] ps), database unchanged"
  close $report
  exit
}
set endpoints [lmap path_end $ends { get_property $path_end endpoint }]
set setup_before [wns max]
set hold_before [wns min]
say "before: setup $setup_before ps, hold $hold_before ps, [llength $endpoints] endpoints under $hold_target ps"

remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}

# delay chains
# The kit's HB delay cells fall under DONT_USE_CELLS (*xp*), so a chain is made of BUFx2 at RVT,
# the slowest buffer that the flow allows. A BUF chain also keeps the scan chains traceable.
set delay_cell BUFx2_ASAP7_75t_R
set chain_limit 6
set dbu [$block getDbUnitsPerMicron]
set inserted {}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# one more cell between the load pin and its driver, at the pin
proc add_delay {pin iterm} {
  global delay_cell dbu inserted
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  set buffer [driver_of $iterm]
  lappend inserted $buffer
  return $buffer
}

# the cell next to the load pin out again
proc remove_delay {iterm} {
  global inserted
  set buffer [driver_of $iterm]
  set index [lsearch -exact $inserted $buffer]
  if {$index < 0} {
    utl::error FLW 981 "[$iterm getName] is not driven by a hold buffer of this step"
  }
  set out [$iterm getNet]
  set in [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $in
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  set inserted [lreplace $inserted $index $index]
}

set left {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    say "$name: an output port, left as it is"
    lappend left $name
    continue
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold >= $hold_target} {
    say [format "%s: hold %.2f ps after the chains before it" $name $hold]
    continue
  }

  # The chain is sized from the first cell's gain. The new nets carry no parasitics until
  # flow/eco_hold_finish.tcl extracts them, so the gain reads low and the chain errs long.
  add_delay $pin $iterm
  set gain [expr {[get_property $pin slack_min] - $hold}]
  if {$gain <= 0.5} {
    remove_delay $iterm
    say [format "%s: hold %.2f ps, a delay cell gains %.2f ps, left as it is" $name $hold $gain]
    lappend left $name
    continue
  }
  set length [expr {min($chain_limit, int(ceil(($hold_target - $hold) / $gain)))}]
  for {set cells 1} {$cells < $length} {incr cells} {
    add_delay $pin $iterm
  }
  while {[get_property $pin slack_min] < $hold_target && $cells < $chain_limit} {
    add_delay $pin $iterm
    incr cells
  }
  # setup through the pin stays at the target, or where it was if already under
  while {$cells > 0 && [get_property $pin slack_max] < min($setup_target, $setup)} {
    remove_delay $iterm
    incr cells -1
  }
  set hold_after [get_property $pin slack_min]
  say [format "%s: hold %.2f ps, %d x %s (%.2f ps a cell), hold %.2f ps, setup %.2f ps" \
    $name $hold $cells $delay_cell $gain $hold_after [get_property $pin slack_max]]
  if {$hold_after < $hold_target} {
    lappend left $name
  }
}

if {[llength $left] > 0} {
  say "left under $hold_target ps: [join $left {, }]"
}
if {[llength $inserted] == 0} {
  say "hold buffers: none inserted, database unchanged"
  close $report
  exit
}

# legalize the new cells only
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach buffer $inserted {
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  set load_distance 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set load_distance [expr {max($load_distance, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
  }
  say [format "placed %s at %s, %.2f um from its load" [$buffer getName] [$buffer getLocation] $load_distance]
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
}
set touched [lsort -unique $touched]

# unroute the touched nets
# The router is not run on the whole block here: on full-7's database its first pass held 19 GB
# at a tenth of the die, in step with the full route's 40 GB, although no other net changed.
# flow/eco_hold_route.py routes these nets in a cropped copy instead.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# every signal net left without wires, the touched ones and any that the global router took up
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
say "unrouted: [llength $unrouted] nets ([join $unrouted {, }])"
set nets_file [open $::env(RESULTS_DIR)/5_5_eco_hold.nets w]
puts $nets_file [join $unrouted \n]
close $nets_file
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_hold_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_hold_placed.sdc
close $report
