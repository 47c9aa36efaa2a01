# delay chains trimmed to the mean arrival
# The tree builder pads each branch with a chain of delay buffers up to the insertion delay that
# it estimates for the deepest gated branch (the fetch table's two levels of gates). In full-2 the
# free registers then sat 58 ps and the bank clocks 49 ps after the clock's mean at SS. Each chain,
# from the root down, loses as many buffers as the mean of the sinks below it lies after the
# clock's mean, counted in whole buffer delays. Sinks are the registers, as sign-off measures
# them, and the memories' clock pins. Needs propagated clocks and parasitics.

source /opt/signoff/sdc.tcl

proc trim_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc trim_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc trim_slow_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} { return "" }
  return [dict get $times $clock slow]
}

# sinks of each clock at the slow corner, and the delay buffers above each sink
proc trim_sinks {clock} {
  set block [ord::get_db_block]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { return {} }
  set sinks {}
  dict for {pin corners} [dict get $all $clock] {
    if {![dict exists $corners slow]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lappend sinks [list $iterm [dict get $corners slow] register]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set time [trim_slow_arrival "[$inst getName]/clk" $clock]
    if {$time ne ""} { lappend sinks [list $iterm $time macro] }
  }
  return $sinks
}

proc trim_chain_above {iterm} {
  set chain {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [trim_driver $iterm]
    if {$driver eq ""} break
    if {[string match delaybuf_* [$driver getName]]} { lappend chain [$driver getName] }
    set iterm [trim_input $driver]
    if {$iterm eq ""} break
  }
  return $chain
}

proc trim_delay_chains {clock} {
  set block [ord::get_db_block]
  set removed 0
  set done {}
  while {1} {
    set sinks [trim_sinks $clock]
    set sum 0.0
    set count 0
    foreach sink $sinks {
      lassign $sink iterm time kind
      if {$kind eq "register"} { set sum [expr {$sum + $time}]; incr count }
    }
    if {$count == 0} { return $removed }
    set mean [expr {$sum / $count}]

    # the highest chain not yet trimmed, with the sinks below it
    set below [dict create]
    set depth [dict create]
    foreach sink $sinks {
      lassign $sink iterm time kind
      set chain [trim_chain_above $iterm]
      set level [llength $chain]
      foreach name $chain {
        incr level -1
        dict lappend below $name $time
        dict set depth $name $level
      }
    }
    set head ""
    dict for {name level} $depth {
      if {$name in $done} continue
      set inst [$block findInst $name]
      set parent [trim_driver [trim_input $inst]]
      if {$parent ne "" && [string match delaybuf_* [$parent getName]]} continue
      if {$head eq "" || $level < [dict get $depth $head]} { set head $name }
    }
    if {$head eq ""} { return $removed }
    lappend done $head

    # the run of single-load delay buffers that starts at the head
    set run [list [$block findInst $head]]
    while {1} {
      set output [[lindex $run end] findITerm Y]
      set loads {}
      foreach other [[$output getNet] getITerms] {
        if {[$other isInputSignal]} { lappend loads $other }
      }
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match delaybuf_* [$next getName]]} break
      lappend run $next
    }
    set times [dict get $below $head]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set start [trim_slow_arrival "$head/A" $clock]
    set end [trim_slow_arrival "[[lindex $run end] getName]/Y" $clock]
    if {$start eq "" || $end eq "" || $end <= $start} continue
    set step [expr {($end - $start) / [llength $run]}]
    set count [expr {min(int(floor($offset / $step)), [llength $run])}]
    utl::info FLW 971 [format "%s: %d delay buffers, %d sinks %.1f ps from the mean, %.1f ps a buffer, %d removed" \
      $head [llength $run] [llength $times] [expr {$offset * 1e12}] [expr {$step * 1e12}] [expr {max($count, 0)}]]
    if {$count <= 0} continue

    # bypass the last buffers of the run
    foreach inst [lrange $run end-[expr {$count - 1}] end] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach other [$output getITerms] {
        if {[$other getInst] eq $inst} continue
        $other disconnect
        $other connect $input
      }
      if {$head eq [$inst getName]} { lappend done $head }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    estimate_parasitics -placement
  }
}

# delay chains rebuilt from small buffers
# The tree builder makes every delay buffer of the root buffer's cell, a BUFx12 that draws about
# 7 uW a stage at 1 GHz for 18 ps of delay. Each run of single-load delay buffers keeps its last
# stage, which drives the branch, and takes small_delay_cell for the others. Stages are then added
# or bypassed until the slow-corner arrival at the last stage's input is back within half a stage
# of what it was. The small cell is LVT like the rest of the tree, yet its chains still lose more
# delay from SS to FF than BUFx12 chains: in the power-flow trial the ungated registers moved from
# 15 ps after the mean of clk at FF to 4 ps before it, which hold repair then covered.
set ::small_delay_cell BUFx2_ASAP7_75t_L

proc small_single_load {inst} {
  set loads {}
  foreach other [[[$inst findITerm Y] getNet] getITerms] {
    if {[$other isInputSignal]} { lappend loads $other }
  }
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}

proc small_delay_runs {} {
  set block [ord::get_db_block]
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set parent [trim_driver [$inst findITerm A]]
    if {$parent ne "" && [string match delaybuf_* [$parent getName]] && [small_single_load $parent] ne ""} continue
    set run [list $inst]
    while {1} {
      set load [small_single_load [lindex $run end]]
      if {$load eq "" || ![string match delaybuf_* [[$load getInst] getName]]} break
      lappend run [$load getInst]
    }
    if {[llength $run] >= 2} { lappend runs $run }
  }
  return $runs
}

proc small_add_stage {after index} {
  set block [ord::get_db_block]
  set net [[$after findITerm Y] getNet]
  set load [small_single_load $after]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::small_delay_cell] delaybuf_small_$index]
  set output [odb::dbNet_create $block delaynet_small_$index]
  $output setSigType CLOCK
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $load connect $output
  $buffer setLocation {*}[$after getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc small_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach other [$output getITerms] {
    if {[$other getInst] eq $inst} continue
    $other disconnect
    $other connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc small_delay_chains {clock} {
  set small [[ord::get_db] findMaster $::small_delay_cell]
  if {$small eq "NULL"} {
    utl::error FLW 975 "$::small_delay_cell is not in the libraries"
  }
  set index 0
  set added 0
  set swapped 0
  foreach run [small_delay_runs] {
    set last [lindex $run end]
    set stages [lrange $run 0 end-1]
    sta::worst_slack_cmd max
    set target [trim_slow_arrival "[$last getName]/A" $clock]
    if {$target eq "" || [trim_slow_arrival "[[lindex $stages 0] getName]/A" $clock] eq ""} continue
    foreach inst $stages {
      if {![$inst swapMaster $small]} {
        utl::error FLW 976 "[$inst getName] could not take $::small_delay_cell"
      }
      incr swapped
    }
    estimate_parasitics -placement

    # stages added or bypassed at the end, one estimate at a time
    for {set pass 0} {$pass < 8} {incr pass} {
      sta::worst_slack_cmd max
      set start [trim_slow_arrival "[[lindex $stages 0] getName]/A" $clock]
      set now [trim_slow_arrival "[$last getName]/A" $clock]
      if {$start eq "" || $now eq ""} {
        utl::error FLW 979 "[[lindex $run 0] getName]: no arrival of $clock on its chain after the swap"
      }
      set step [expr {($now - $start) / [llength $stages]}]
      if {$step <= 0} break
      set count [expr {round(($target - $now) / $step)}]
      if {$count == 0} break
      if {$count > 0} {
        for {set i 0} {$i < $count} {incr i} {
          lappend stages [small_add_stage [lindex $stages end] [incr index]]
          incr added
        }
      } else {
        set count [expr {min(-$count, [llength $stages] - 1)}]
        if {$count == 0} break
        foreach inst [lrange $stages end-[expr {$count - 1}] end] {
          small_bypass $inst
          incr added -1
        }
        set stages [lrange $stages 0 end-$count]
      }
      estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
    set now [trim_slow_arrival "[$last getName]/A" $clock]
    utl::info FLW 977 [format "%s: %d delay buffers now %d %s, %.1f ps against %.1f ps at its last stage" \
      [[lindex $run 0] getName] [expr {[llength $run] - 1}] [llength $stages] $::small_delay_cell \
      [expr {$now * 1e12}] [expr {$target * 1e12}]]
  }
  utl::info FLW 978 "$swapped delay buffers now $::small_delay_cell, $added stages added"
}
