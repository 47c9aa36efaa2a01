# memory clock branch
# The eight bank gates and the stack's clock pin, taken off clk by clock_tree.tcl, get a branch of
# their own: a tap at the centre of the bank row, one buffer for each half of the row, and two
# buffers at a third and two thirds of the way from the tap to the stack, which stand in for the
# bank gates' stage (tree-3: hung below the west half's buffer, the stack came 54 ps after the
# banks; tree-7: with one buffer halfway, 38 ps before them).
# The branch joins the ungated register tree through a split buffer at the net whose arrival puts
# the memories' clock pins memory_offset after the registers' mean arrival at SS (the
# specification, section Clock tree). Needs the trunk procedures of clock_tree.tcl, propagated
# clocks, placement parasitics and balance_arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# 15 ps after the registers' mean at SS: on rel-4's routed wires 30 ps left the bank inputs -1.4 ps
# of hold at FF, with 77 ps of setup into the banks and 60 ps out of them.
set memory_offset [expr {[info exists ::env(MEMORY_CLOCK_OFFSET)] ? $::env(MEMORY_CLOCK_OFFSET) : 15.0}]
set tap_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set side_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc memory_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $cell ${name}_buf]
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
lassign [[$block findInst clk_memory_tap_buf] getLocation] tap_x tap_y
set net $branch
foreach stage {1 2} {
  set net [memory_buffer clk_memory_stack_$stage $side_cell [expr {$tap_x + ([$stack_box xMin] - $tap_x) * $stage / 3}] \
    [expr {$tap_y + ([$stack_box yMax] - $tap_y) * $stage / 3}] $net]
}
[lindex $stack 0] connect $net

# the registers' mean, without the memories
# The branch is built on the root net, whose wire to the bank row would slow every register (6 ps
# in tree-8, which set the offsets that much short), so it floats while the registers are timed.
[[$block findInst clk_memory_tap_buf] findITerm A] disconnect
estimate_parasitics -placement
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memory_pins "[$inst getName]/clk" }
}
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lappend registers [sta::get_full_name $pin]
}
set register_mean [balance_mean $registers]

# where the branch joins
# The branch joins the ungated register tree at one of its nets above the leaves, through a split
# buffer beside that net's driver, so that the split buffer's input is the only load that it adds
# to a register net (tree-5: the memory tap wired straight onto the ungated tap's net pushed the
# ungated registers 40 ps past the mean after the matching had set them). From the split, a run of
# trunk repeaters, one every clock_trunk_span, goes to the memory tap. The write queues hang on
# clk_datapath, so a write path still shares only the root buffer with the memory clock, from
# which the specification counts OCV. A run of its own from the root put the memory clock pins
# 108 ps before the registers' mean and needed eight repeaters more than its length asks to reach
# the offset, a delay chain in all but name. The candidates are ranked by the arrival at their
# driver, and the eight nearest the wanted arrival are each built and timed, since the ranking
# leaves out the run from each net to the memory tap (tree-9: with three, the ungated tap's pad
# nets were not among them, and the branch ended 14 ps from the offset).
set root [$block findInst clk_root_buf]
if {$root eq "NULL"} { utl::error FLW 922 "no root buffer clk_root_buf to hang the memory branch on" }
lassign [[$block findInst clk_memory_tap_buf] getLocation] tap_x tap_y
set tap_x [expr {$tap_x / double($dbu)}]
set tap_y [expr {$tap_y / double($dbu)}]
set input [[$block findInst clk_memory_tap_buf] findITerm A]

proc memory_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc memory_remove {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clk_memory_split* [$inst getName]] && ![string match clk_memory_run_repeater_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# hangs the branch below net and returns the memory clock pins' offset from the registers' mean
proc memory_hang {net} {
  upvar input input tap_x tap_x tap_y tap_y memory_pins memory_pins register_mean register_mean
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $input disconnect
  memory_remove
  lassign [[[memory_driver $net] getInst] getLocation] x y
  set x [expr {$x / double($dbu) + 2.0}]
  set y [expr {$y / double($dbu)}]
  set split [trunk_buffer clk_memory_split $x $y $net]
  $input connect [trunk_run clk_memory_run $x $y $tap_x $tap_y $split]
  estimate_parasitics -placement
  return [expr {[balance_mean $memory_pins] - $register_mean}]
}

set root_offset [memory_hang $root_net]
sta::worst_slack_cmd max
set root_time [balance_arrival clk_root_buf/Y]
set ranked {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name ne "clk_root" && ![string match clk_tap_core_repeater_* $name] && ![string match clk_pad_*_clk_tap_core_buf $name] \
        && $name ne "clk_tap_core" && ![string match clk_tap_core_gates_* $name] \
        && ![regexp {^clknet_[0-9_]+_clk_tap_core$} $name]} continue
  set driver [memory_driver $net]
  if {$driver eq ""} continue
  set time [balance_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$time eq ""} continue
  lappend ranked [list [expr {abs($root_offset + $time - $root_time - $memory_offset)}] $net]
}
if {![llength $ranked]} { utl::error FLW 922 "no ungated clock net to hang the memory branch on" }
# An early branch can be trimmed by a weaker split buffer and a late one cannot, so the nearest
# candidate that is not late is kept where there is one.
set best ""
set best_error 1e9
set early ""
set early_error 1e9
foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
  set net [lindex $candidate 1]
  set offset [memory_hang $net]
  utl::info FLW 924 [format "memory branch below %s: memory clock pins %.1f ps after the registers" [$net getName] $offset]
  if {abs($offset - $memory_offset) < $best_error} {
    set best $net
    set best_error [expr {abs($offset - $memory_offset)}]
  }
  if {$offset <= $memory_offset + 2.0 && $memory_offset - $offset < $early_error} {
    set early $net
    set early_error [expr {$memory_offset - $offset}]
  }
}
if {$early ne ""} { set best $early }
set offset [memory_hang $best]

# trim by the split buffer's size
# A weaker split buffer drives the run's first wire more slowly. Each size is timed, and the one
# nearest the offset stays.
set split [$block findInst clk_memory_split_buf]
set kept [$split getMaster]
foreach cell {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
  if {$offset >= $memory_offset - 2.0} break
  $split swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  set trimmed [expr {[balance_mean $memory_pins] - $register_mean}]
  utl::info FLW 925 [format "memory split buffer %s: memory clock pins %.1f ps after the registers" $cell $trimmed]
  if {abs($trimmed - $memory_offset) < abs($offset - $memory_offset)} {
    set kept [$split getMaster]
    set offset $trimmed
  }
  if {$trimmed > $memory_offset + 2.0} break
}
$split swapMaster $kept
estimate_parasitics -placement
set memory_mean [balance_mean $memory_pins]
set stack_time [balance_mean [lmap iterm $stack { expr {"[[$iterm getInst] getName]/clk"} }]]
utl::info FLW 923 [format "memory branch on %s: memory clock pins at %.1f ps (stack %.1f ps), registers at %.1f ps, %.1f ps after them (planned %.1f)" \
  [$best getName] $memory_mean $stack_time [balance_mean $registers] [expr {$memory_mean - [balance_mean $registers]}] $memory_offset]
