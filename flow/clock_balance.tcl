# clk taps matched on the built tree
# Needs the trunk of clock_tree.tcl, the built tree, propagated clocks and placement parasitics.
set block [ord::get_db_block]

# late arrival of a rising clock edge at a pin, in ps
proc balance_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock]} continue
    if {$corner ne "slow" || $clock ne "clk"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

proc balance_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# register clock pins below a clock cell, through buffers and gates
proc balance_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set output [balance_output $cell]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master] || [regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending $load
      } elseif {[[$load getMaster] isSequential]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc balance_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [balance_arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc balance_pad {inst index cell} {
  set block [ord::get_db_block]
  set input [balance_input $inst]
  set net [$input getNet]
  set name clk_pad_${index}_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  set pad [odb::dbInst_create $block $cell ${name}_buf]
  set padded [odb::dbNet_create $block $name]
  $padded setSigType CLOCK
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $input disconnect
  $input connect $padded
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
}

# gate taps back beside their gates
# The tree builder moves each gate that drives a net of its list to the centre of that net's
# sinks, so a gate tap placed before the tree can end up far from its gates.
proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

foreach name $::clock_gate_taps {
  set tap [balance_driver [$block findNet $name]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $tap setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# far pins hung higher in their own branch
# The far pins that cts_post.tcl moves behind a split buffer and a far buffer came 45 to 100 ps
# after the other registers of their leaf on rel-5, and they alone set the spread (the fetch
# unit's read bank registers 145 um from their leaf, the BIST engine's fail and row registers
# and one write address register, runs/tree-trace-1.rst). Each split buffer moves to a net
# above its leaf, reached through buffers alone up to the branch's tap or gate, and stands
# beside that net's driver, a tenth of the way toward the far pins. The net is the one whose
# driver's arrival, plus the delay from the leaf driver to the far pins as first built, comes
# nearest the mean of the registers on the leaf and its sibling leaves without passing it. All
# groups move together and are timed once, and early groups are then trimmed by weaker split
# buffers, one size a round for all of them, since a timing update on the block takes about a
# minute.
proc balance_far_target {leaf far_pins} {
  set driver [balance_driver $leaf]
  set parent [[balance_input $driver] getNet]
  set pins {}
  foreach iterm [$parent getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [balance_output [$iterm getInst]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} continue
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {$pin ni $far_pins} { lappend pins $pin }
    }
  }
  # Where the far pins are every register under the leaf's parent, as when both leaves of a small
  # tap moved all their pins, nothing is left to match, and the far pins are their own target, so
  # that the group stays on its leaf.
  if {[llength $pins] == 0} {
    return [balance_mean $far_pins]
  }
  return [balance_mean $pins]
}

proc balance_far_place {split net far_x far_y} {
  lassign [[balance_driver $net] getLocation] x y
  $split setLocation [expr {round($x + ($far_x - $x) / 10.0)}] [expr {round($y + ($far_y - $y) / 10.0)}]
}

proc balance_output_time {net} {
  set driver [balance_driver $net]
  return [balance_arrival "[$driver getName]/[[[balance_output $driver] getMTerm] getName]"]
}

set far_groups {}
sta::worst_slack_cmd max
foreach split [$block getInsts] {
  if {![regexp {^clksplit_[0-9]+$} [$split getName]]} continue
  set far_buffer [$block findInst [$split getName]_far]
  if {$far_buffer eq "NULL"} { utl::error FLW 914 "[$split getName] has no far buffer" }
  set far_pins [balance_sinks $far_buffer]
  set input [$split findITerm A]
  set leaf [$input getNet]
  set target [balance_far_target $leaf $far_pins]
  if {$target eq ""} { utl::error FLW 917 "[$split getName]: no arrival at its far pins or at their leaf's registers" }
  set chain [expr {[balance_mean $far_pins] - [balance_output_time $leaf]}]
  set best $leaf
  set best_error [expr {[balance_mean $far_pins] - $target}]
  set net $leaf
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    if {[regexp {^(clk_tap_[a-z]+_buf|clk_root_buf)$} [$driver getName]]} break
    set net [[balance_input $driver] getNet]
    set error [expr {[balance_output_time $net] + $chain - $target}]
    utl::info FLW 915 [format "%s on %s: %d far pins about %+.1f ps from their leaf's registers" [$split getName] [$net getName] \
      [llength $far_pins] $error]
    if {($error <= 2.0 && ($best_error > 2.0 || abs($error) < abs($best_error))) || ($best_error > 2.0 && $error < $best_error)} {
      set best $net
      set best_error $error
    }
    set driver [balance_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} break
  }
  lassign [$far_buffer getLocation] far_x far_y
  lappend far_groups [list $split $far_pins $leaf $best]
  $input disconnect
  $input connect $best
  balance_far_place $split $best $far_x $far_y
}

proc balance_far_error {group} {
  lassign $group split far_pins leaf
  return [expr {[balance_mean $far_pins] - [balance_far_target $leaf $far_pins]}]
}

if {[llength $far_groups]} {
  estimate_parasitics -placement
  set errors {}
  foreach group $far_groups { lappend errors [balance_far_error $group] }
  foreach cell {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    set swapped {}
    foreach group $far_groups error $errors {
      if {$error >= -2.0} continue
      set split [lindex $group 0]
      lappend swapped [list $split [$split getMaster] $error]
      $split swapMaster [[ord::get_db] findMaster $cell]
    }
    if {![llength $swapped]} break
    estimate_parasitics -placement
    set reverted 0
    set updated {}
    foreach group $far_groups error $errors {
      set split [lindex $group 0]
      set entry [lsearch -inline -index 0 $swapped $split]
      if {$entry eq ""} {
        lappend updated $error
        continue
      }
      set after [balance_far_error $group]
      if {abs($after) < abs($error)} {
        lappend updated $after
      } else {
        $split swapMaster [lindex $entry 1]
        incr reverted
        lappend updated 0.0
      }
    }
    set errors $updated
    if {$reverted} { estimate_parasitics -placement }
  }
  foreach group $far_groups {
    lassign $group split far_pins leaf best
    utl::info FLW 916 [format "%s: %d far pins hung on %s through %s, %+.1f ps from their leaf's registers" [$split getName] \
      [llength $far_pins] [$best getName] [[$split getMaster] getName] [balance_far_error $group]]
  }
}

# units: the register taps and every gate below a gate tap
# The datapath's tap is no unit: it is never moved or padded. Its registers launch the block's
# longest paths, the comparison from the read aligner into the sequencer's data registers and the
# lanes' pivot registers, while the paths into them keep the most slack: at the end of tree-6's
# clock tree stage, the worst path into the datapath kept +81 ps and the worst from it -74 ps. A pad
# that the matching put in front of the datapath's tap (40 ps) took that path from the datapath's
# natural arrival, about 30 ps before the target, to 8 ps after it. Left early, the datapath gives
# those paths the difference as useful skew, and the spread still counts it.
set balance_fixed {clk_tap_datapath}
set units {}
foreach name $::clock_tap_nets {
  if {$name in $balance_fixed} continue
  lappend units [balance_driver [$block findNet $name]]
}
foreach name $::clock_gate_taps {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend units [$iterm getInst] }
  }
}

proc balance_unpad {inst} {
  set input [balance_input $inst]
  set padded [$input getNet]
  foreach iterm [$padded getITerms] {
    if {[$iterm isOutputSignal]} { set pad [$iterm getInst] }
  }
  set source [[$pad findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $padded
}

# pad the early units toward the latest
# A unit's mean is taken over the registers below it. Each round gives every unit that lies more
# than half a pad early one more pad, and takes it out again where it overshoots, or ends more than
# 10 ps after the target (tree-13: the sequencer's data gate ended 22.2 ps after it with one pad). Two
# rounds at most, so that no branch carries a delay chain longer than two buffers.
set pad_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pad_estimate 25.0
set sinks {}
set means {}
foreach unit $units {
  dict set sinks [$unit getName] [balance_sinks $unit]
  dict set means [$unit getName] [balance_mean [dict get $sinks [$unit getName]]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]

# nets below a net through buffers only, or through buffers and gates
proc balance_cone {net through_gates} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master] && !($through_gates && [string match ICG* $master])} continue
      set output [balance_output $load]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found [$output getNet]
      lappend pending [$output getNet]
    }
  }
  return $found
}

# the net just below the root gate of a unit's branch, or the root buffer's for the ungated branch
proc balance_branch_root {unit} {
  set net [[balance_input $unit] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match u_gate_* [$driver getName]] || [$driver getName] eq "clk_root_buf"} { return $net }
      set net [[balance_input $driver] getNet]
    }
  }
  return ""
}

proc balance_driver_time {net} {
  sta::worst_slack_cmd max
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [balance_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# early units rehung lower in their own branch
# Where a unit lies more than one and a half pads early, it moves to the net of its branch whose
# arrival at the load nearest the unit, plus the unit's own delay to its registers, comes nearest
# the target without passing it. Candidates are the nets that the branch reaches through buffers
# alone, above the leaves, outside the unit's own cone and with a load within 60 um of the unit.
# The new wire is not in that estimate, so every move is timed afterwards and taken back where the
# unit ends further from the target than it was (tree-1: the R gate rehung 150 um away came 60 ps
# late), or more than 5 ps after it, since no pad can make up a late unit (tree-12: twelve fetch
# entry gates rehung onto the fetch tap's net came 27 to 33 ps late, 5,280 registers in all).
# A move that is put back is tried once more, with the candidates' arrivals corrected by what the
# first move overshot its estimate (the new wire), so that it lands on an earlier net.
set overshoot {}
foreach round {1 2} {
  set moves {}
  foreach unit $units {
    set name [$unit getName]
    if {$round == 2 && ![dict exists $overshoot $name]} continue
    set correction [expr {$round == 2 ? [dict get $overshoot $name] : 0.0}]
    set early [expr {$target - [dict get $means $name]}]
    if {$early < 1.5 * $pad_estimate} continue
    set root [balance_branch_root $unit]
    if {$root eq ""} continue
    set input [balance_input $unit]
    sta::worst_slack_cmd max
    set start [balance_arrival "$name/[[$input getMTerm] getName]"]
    if {$start eq ""} continue
    set own [balance_cone [[balance_output $unit] getNet] 1]
    set best ""
    set best_error [expr {abs($early)}]
    lassign [$unit getLocation] unit_x unit_y
    set reach [expr {60 * [$block getDbUnitsPerMicron]}]
    foreach net [balance_cone $root 0] {
      if {$net in $own || $net eq [$input getNet] || [string match *leaf* [$net getName]]} continue
      set nearest ""
      set distance 1e12
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set d [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
        if {$d < $distance} {
          set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set distance $d
        }
      }
      if {$nearest eq "" || $distance > $reach} continue
      set time [balance_arrival $nearest]
      if {$time eq ""} continue
      set error [expr {$early - ($time - $start) - $correction}]
      if {$error >= 0 && $error < $best_error - 5.0} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} continue
    lappend moves [list $unit [$input getNet] [expr {$target - $best_error}]]
    $input disconnect
    $input connect $best
    utl::info FLW 912 [format "%s: %.1f ps early, rehung from %s to %s" $name $early [[lindex $moves end 1] getName] [$best getName]]
  }
  if {![llength $moves]} break
  estimate_parasitics -placement
  set undone 0
  foreach move $moves {
    lassign $move unit old estimate
    set name [$unit getName]
    set after [balance_mean [dict get $sinks $name]]
    if {$after > $target + 5.0 || abs($target - $after) > abs($target - [dict get $means $name])} {
      set input [balance_input $unit]
      $input disconnect
      $input connect $old
      incr undone
      if {$round == 1} { dict set overshoot $name [expr {$after - $estimate}] }
      utl::info FLW 913 [format "%s: %.1f ps from the target after the move, put back on %s" $name [expr {$after - $target}] [$old getName]]
    }
  }
  if {$undone} { estimate_parasitics -placement }
  foreach unit $units {
    dict set means [$unit getName] [balance_mean [dict get $sinks [$unit getName]]]
  }
}

set pads 0
set padded {}
for {set round 1} {$round <= 2} {incr round} {
  set changed {}
  foreach unit $units {
    set name [$unit getName]
    if {$target - [dict get $means $name] > $pad_estimate / 2} {
      balance_pad $unit [incr pads] $pad_cell
      lappend changed $unit
    }
  }
  if {![llength $changed]} break
  estimate_parasitics -placement
  foreach unit $changed {
    set name [$unit getName]
    set after [balance_mean [dict get $sinks $name]]
    if {$after > $target + 10.0 || abs($target - $after) >= abs($target - [dict get $means $name])} {
      balance_unpad $unit
    } else {
      dict set means $name $after
      dict incr padded $name
    }
  }
  estimate_parasitics -placement
}
foreach unit $units {
  set name [$unit getName]
  set count [expr {[dict exists $padded $name] ? [dict get $padded $name] : 0}]
  utl::info FLW 911 [format "%s: %d pad buffers, %d registers at %.1f ps against %.1f ps" $name $count \
    [llength [dict get $sinks $name]] [dict get $means $name] $target]
}
