# memory clock branch
# The eight bank gates and the stack's clock pin, taken off clk by clock_tree.tcl, get a branch of
# their own: a tap at the centre of the bank row, one buffer for each half of the row, and one
# buffer halfway from the tap to the stack, whose wire down to the stack stands in for the bank
# gates' stage (tree-3: hung below the west half's buffer, the stack came 54 ps after the banks).
# The branch joins the ungated register tree at the net whose arrival puts the memories' clock pins
# memory_offset after the registers' mean arrival at SS (the specification, section Clock tree).
# Needs propagated clocks, placement parasitics and balance_arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_offset [expr {[info exists ::env(MEMORY_CLOCK_OFFSET)] ? $::env(MEMORY_CLOCK_OFFSET) : 30.0}]
set tap_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set side_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc memory_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc memory_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# gates and stack
set gates {}
set stack {}
foreach entry $::clock_memory_pins {
  lassign $entry name mterm
  set inst [$block findInst $name]
  set iterm [$inst getITerm $mterm]
  if {[[$inst getMaster] isBlock]} { lappend stack $iterm } else { lappend gates [list [lindex [$inst getLocation] 0] $iterm] }
}
if {[llength $gates] != 8 || [llength $stack] != 1} {
  utl::error FLW 921 "[llength $gates] bank gates and [llength $stack] stack clock pins to hang, 8 and 1 expected"
}
set gates [lmap pair [lsort -integer -index 0 $gates] { lindex $pair 1 }]

# the branch, built first on the root net
set root_net [$block findNet clk_root]
lassign [memory_centre $gates] x y
set branch [memory_buffer clk_memory_tap $tap_cell $x $y $root_net]
foreach {side group} [list west [lrange $gates 0 3] east [lrange $gates 4 7]] {
  lassign [memory_centre $group] x y
  set half($side) [memory_buffer clk_memory_$side $side_cell $x $y $branch]
  foreach iterm $group { $iterm connect $half($side) }
}
set stack_box [[lindex $stack 0] getBBox]
lassign [[$block findInst clk_memory_tap] getLocation] tap_x tap_y
set net [memory_buffer clk_memory_stack $side_cell [expr {($tap_x + [$stack_box xMin]) / 2}] \
  [expr {($tap_y + [$stack_box yMax]) / 2}] $branch]
[lindex $stack 0] connect $net

# where the branch joins
estimate_parasitics -placement
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memory_pins "[$inst getName]/clk" }
}
sta::worst_slack_cmd max
set start [balance_arrival clk_memory_tap/A]
set delay [expr {[balance_mean $memory_pins] - $start}]
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lappend registers [sta::get_full_name $pin]
}
set register_mean [balance_mean $registers]
set wanted [expr {$register_mean + $memory_offset - $delay}]

# candidates: the ungated nets from the root down to the core tap's tree, above its leaves
set best ""
set best_error 1e9
foreach net [$block getNets] {
  set name [$net getName]
  if {$name ne "clk_root" && ![string match clk_tap_core_repeater_* $name] && ![string match clk_pad_*_clk_tap_core $name] \
        && $name ne "clk_tap_core" && ![regexp {^clknet_[0-9_]+_clk_tap_core$} $name]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set time [balance_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$time eq ""} continue
  if {abs($time - $wanted) < $best_error} {
    set best $net
    set best_error [expr {abs($time - $wanted)}]
  }
}
if {$best eq ""} { utl::error FLW 922 "no ungated clock net to hang the memory branch on" }
set input [[$block findInst clk_memory_tap] findITerm A]
$input disconnect
$input connect $best
estimate_parasitics -placement
set memory_mean [balance_mean $memory_pins]
set stack_time [balance_mean [lmap iterm $stack { expr {"[[$iterm getInst] getName]/clk"} }]]
utl::info FLW 923 [format "memory branch on %s: memory clock pins at %.1f ps (stack %.1f ps), registers at %.1f ps, %.1f ps after them (planned %.1f)" \
  [$best getName] $memory_mean $stack_time [balance_mean $registers] [expr {$memory_mean - [balance_mean $registers]}] $memory_offset]
