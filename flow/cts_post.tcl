# port budgets from the mean clock arrival
# SDC_FILE is unset at this stage, so the flow SDC comes under its own name.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# far clock pins on a buffer of their own
# The tree builder leaves some branches unclustered, and one of their buffers can drive pins far
# away (full-2: five writeback pins 89 um from their buffer, 65.8 ps of slew at TT against 60).
# The pins of a leaf net that lie more than 45 um from its driver, where the farthest lies beyond
# 60 um, move to a BUFx12 beside the driver, a tenth of the way toward them, so that the long wire
# leaves the driver's net, and a second BUFx12 at their centre. Where every pin is that far, all
# of them move, and the driver keeps only the new buffer. In rel-3 the buffer stood at the far
# pins, so the wire to it stayed on the driver's net, and a register on that wire read 59.43 ps at
# TT (runs/clock-slew-1.rst).
proc clock_output {driver} {
  set master [[$driver getMaster] getName]
  return [expr {[string match ICG* $master] ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
}

# the register clock pins on a driver's net, or none where it drives anything else
proc leaf_loads {driver} {
  set output [clock_output $driver]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set load_master [[$iterm getInst] getMaster]
    if {![$load_master isSequential] || [string match ICG* [$load_master getName]] || [$load_master isBlock]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
foreach driver [$block getInsts] {
  set master [[$driver getMaster] getName]
  if {![string match BUFx12_ASAP7_75t_L $master] && ![string match ICG* $master]} continue
  set loads [leaf_loads $driver]
  if {[llength $loads] < 2} continue
  set output [clock_output $driver]
  set net [$output getNet]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set farthest 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 45 * $dbu} { lappend far $iterm }
  }
  if {$farthest <= 60 * $dbu || [llength $far] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clksplit_[incr split]
  set buffer [odb::dbInst_create $block $leaf_buffer $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  $buffer setLocation [expr {$driver_x + ($centre_x - $driver_x) / 10}] [expr {$driver_y + ($centre_y - $driver_y) / 10}]
  $buffer setPlacementStatus PLACED

  # A second buffer at the far pins drives them, so that the long wire ends at its input. Driven
  # from beside the driver alone, one register 130 um away read 64.56 ps at TT and eleven BIST
  # registers about 50 um away up to 61.01 ps (rel-4, limit 60).
  set repeater [odb::dbInst_create $block $leaf_buffer ${name}_far]
  set repeated_net [odb::dbNet_create $block ${name}_far_net]
  $repeated_net setSigType CLOCK
  [$repeater findITerm A] connect $far_net
  [$repeater findITerm Y] connect $repeated_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeated_net
  }
  $repeater setLocation $centre_x $centre_y
  $repeater setPlacementStatus PLACED
  utl::info FLW 981 [format "%s: %d of %d pins up to %.1f um away moved to %s" [$net getName] \
    [llength $far] [llength $loads] [expr {double($farthest) / $dbu}] $name]
}
global_connect
estimate_parasitics -placement

# leaf buffers sized to their clusters
# Every leaf buffer is a BUFx12 (CTS_BUF_LIST names no other), though none drives more than twenty
# registers. Each leaf that drives registers alone takes the smallest of leaf_cells whose worst
# clock-pin slew at the slow corner, on estimated wires, stays within leaf_slew_limit (ps). The
# estimate is well below the routed figure for some nets, so the limit is low: on full-6's routes
# at TT, the 500 leaves that this limit resizes read at most 36.1 ps with their smaller cells, but
# one group_clk leaf that the estimate put at 33.9 ps as BUFx12 read 60.75 ps.
set leaf_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set leaf_slew_limit 40.0

proc worst_clock_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  return $worst
}

set pending {}
foreach driver [$block getInsts] {
  if {[[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
  set loads [leaf_loads $driver]
  if {[llength $loads] > 0} { lappend pending [list $driver $loads] }
}
set leaf_count [llength $pending]
set resized {}
foreach cell $leaf_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 985 "$cell is not in the libraries"
  }
  foreach leaf $pending { [lindex $leaf 0] swapMaster $master }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set failed {}
  foreach leaf $pending {
    if {[worst_clock_slew [lindex $leaf 1]] > $leaf_slew_limit} {
      lappend failed $leaf
    } else {
      lappend resized $leaf
    }
  }
  foreach leaf $failed { [lindex $leaf 0] swapMaster $leaf_buffer }
  utl::info FLW 986 "[expr {[llength $pending] - [llength $failed]}] of [llength $pending] leaf buffers now $cell"
  set pending $failed
}

# A leaf put back to BUFx12 loads its parent net more, so the small ones are checked again.
estimate_parasitics -placement
sta::worst_slack_cmd max
set restored 0
foreach leaf $resized {
  if {[worst_clock_slew [lindex $leaf 1]] > $leaf_slew_limit} {
    [lindex $leaf 0] swapMaster $leaf_buffer
    incr restored
  }
}
estimate_parasitics -placement
utl::info FLW 987 "[expr {[llength $resized] - $restored}] of $leaf_count leaf buffers resized, $restored put back"

# taps matched, the memory branch and the port registers
set flow_dir [file dirname [info script]]
source $flow_dir/clock_balance.tcl
source $flow_dir/clock_memory.tcl
source $flow_dir/port_taps.tcl
port_taps
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# scan chains in the order of the tree
source $flow_dir/scan_order.tcl
order_scan_chains
estimate_parasitics -placement

# setup and hold repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
