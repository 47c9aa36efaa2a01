# clk trunk by plan
# The tree builder gets only the tap nets and the lower gates' nets, so it never rebuffers the
# trunk. The memories' clock pins leave the clk net here and are hung on the built tree by
# clock_memory.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Every trunk cell is LVT like the leaves and the flops, so that the trunk and the leaves track
# each other from SS to FF. BUFx16f drives the long trunk wires with a sharp edge.
# ORFS sources this file inside a procedure, so the settings that the procedures below read are
# global.
set ::clock_trunk_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set ::clock_trunk_span 80.0
set gate_cell [$db findMaster ICGx4_ASAP7_75t_L]
if {$::clock_trunk_cell eq "NULL" || $gate_cell eq "NULL"} {
  utl::error FLW 901 "BUFx16f_ASAP7_75t_L or ICGx4_ASAP7_75t_L is not in the libraries"
}

proc trunk_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# An instance named like a net makes the net's internal SPEF nodes (name:index) read as pins of
# that instance, which OpenSTA drops with STA-1652, so the wires of every trunk net went missing
# from the extracted timing of rel-4. The instance therefore takes the suffix _buf.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_trunk_cell ${name}_buf]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[trunk_point $x $y]
  $inst setPlacementStatus PLACED
  return $output
}

# repeaters from (x0, y0) toward (x1, y1), north to south first; returns the last net
proc trunk_run {name x0 y0 x1 y1 input {extra 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int(floor($length / $::clock_trunk_span)) + $extra}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {$length * $stage / ($stages + 1)}]
    if {$walked <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $walked : -$walked)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($walked - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_buffer ${name}_repeater_$stage $x $y $net]
  }
  return $net
}

proc trunk_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc trunk_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# the clock pin and the root
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set root_y [expr {[$core yMax] / double($dbu) - 3.0}]

# the memories' clock pins: each bank's gate and the stack
set ::clock_memory_pins {}
foreach iterm [trunk_loads $clock_net] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::clock_memory_pins [list [$inst getName] [$iterm getMTerm]]
    continue
  }
  if {![string match ICG* [$master getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {[llength [$output getITerms]] == 2 && [[[[lindex [trunk_loads $output] 0] getInst] getMaster] isBlock]} {
    lappend ::clock_memory_pins [list [$inst getName] [$iterm getMTerm]]
  }
}
foreach entry $::clock_memory_pins {
  lassign $entry name mterm
  [[$block findInst $name] getITerm $mterm] disconnect
}

# root gates beside the root
# A root gate is a clock gate on the clk net with a wrapper of its own at the top (u_gate_*). Its
# enable register stays where the placer put it, near the sequencer that computes the enable, and
# is clocked on the ungated register tree. Beside the gate it would need an ungated branch of its
# own to reach the registers' mean, or sit 300 ps before it (tree-3: the five enable registers,
# moved beside their gates, came about 100 ps after the mean on a long branch of the ungated tap).
set root_gates {}
set gate_x [expr {$root_x - 12.0}]
foreach iterm [trunk_loads $clock_net] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_gate_[a-z]+)\.} [$inst getName] -> wrapper]} continue
  lappend root_gates $inst
  $inst swapMaster $gate_cell
  $inst setLocation {*}[trunk_point $gate_x [expr {$root_y - 2.0}]]
  $inst setPlacementStatus PLACED
  set gate_x [expr {$gate_x + 5.0}]
}
if {[llength $root_gates] != 5} {
  utl::error FLW 902 "[llength $root_gates] root gates found on clk, 5 expected"
}

# the root buffer drives the root gates and the ungated trunk
set root_loads [trunk_loads $clock_net]
set trunk_net [trunk_buffer clk_root $root_x $root_y $clock_net]
set ungated {}
foreach iterm $root_loads {
  if {[$iterm getInst] in $root_gates} {
    trunk_move [list $iterm] $trunk_net
  } else {
    lappend ungated $iterm
  }
}

# taps
# Each branch ends in a tap at the centre of its registers, below which the tree builder clusters
# them, and in one tap for each group of its lower clock gates, which drives the gates directly.
# A lower gate thus hangs one buffer below the trunk instead of below the register tree, and the
# gate's own delay and its smaller tree then match the register tree.
set ::clock_tap_nets {}
proc trunk_taps {region x0 y0 source loads {extra 0}} {
  set registers {}
  set gates {}
  foreach iterm $loads {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  lassign [trunk_centre $loads] x y
  set branch [trunk_run clk_tap_$region $x0 $y0 $x $y $source $extra]
  if {[llength $registers]} {
    lassign [trunk_centre $registers] x y
    set tap [trunk_buffer clk_tap_$region $x $y $branch]
    trunk_move $registers $tap
    lappend ::clock_tap_nets [$tap getName]
    utl::info FLW 904 [format "clk_tap_%s at %.1f %.1f for %d registers" $region $x $y [llength $registers]]
  }
  set index 0
  foreach group [trunk_split $gates] {
    lassign [trunk_centre $group] x y
    set tap [trunk_buffer clk_tap_${region}_gates_[incr index] $x $y $branch]
    trunk_move $group $tap
    lappend ::clock_gate_taps [$tap getName]
    utl::info FLW 906 [format "clk_tap_%s_gates_%d at %.1f %.1f for %d clock gates" $region $index $x $y [llength $group]]
  }
}

# lower clock gates in groups of at most gate_span across, halved along the longer side
proc trunk_split {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gate_span 50.0
  if {[llength $iterms] < 2} { return [expr {[llength $iterms] ? [list $iterms] : {}}] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $gate_span} { return [list $iterms] }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_split [lrange $sorted 0 [expr {$half - 1}]]] [trunk_split [lrange $sorted $half end]]]
}

set ::clock_gate_taps {}
# The ungated trunk has no root gate, so it takes three repeaters more in its place. With none the
# ungated registers and the sequencer's data gate came out 45 to 55 ps before the other branches,
# too far from their gates for the matching to rehang them, and paths from the datapath into the
# lanes' pivot registers and the sequencer lost that much (tree-2: -104.6 ps at the stage's end).
# One more moved them 14 ps (tree-3); three brought both to the matching's target. The memory
# branch no longer hangs on this trunk (clock_memory.tcl), so it cannot push them late again.
trunk_taps core $root_x $root_y $trunk_net $ungated 3
foreach gate $root_gates {
  regexp {^u_gate_([a-z]+)\.} [$gate getName] -> region
  lassign [$gate getLocation] x y
  set output [[$gate findITerm GCLK] getNet]
  trunk_taps $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $output [trunk_loads $output]
}

# every gate below the taps gets its own tree
set tree_nets $::clock_tap_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$inst in $root_gates} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads [trunk_loads $output]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  $inst swapMaster $gate_cell
  lappend tree_nets [$output getName]
}
lappend tree_nets hclk
# The tree builder splits its net list at spaces and takes each name as it stands, so the
# names go in as one plain string, not as a Tcl list whose escaped names would gain braces.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
utl::info FLW 905 "[llength $tree_nets] clock nets for the tree builder"
