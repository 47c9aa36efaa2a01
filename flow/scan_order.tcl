# the stitch's rules
# Sourcing scan_stitch.tcl would stitch the chains anew, so only its proc definitions are taken
# from it, among them clock_port and foreign_fed for the domain and chain end checks.
apply {{path} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  set found {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^proc\s+(\S+)} $command -> name]} {
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  foreach name {clock_port foreign_before foreign_fed} {
    if {$name ni $found} {
      utl::error FLW 991 "$name is not defined in $path"
    }
  }
}} [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

proc scan_order_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {one other} {
  return [expr {abs([lindex $one 0] - [lindex $other 0]) + abs([lindex $one 1] - [lindex $other 1])}]
}

# where the scan input's net is driven, by a port buffer or by the port itself
proc scan_order_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [scan_order_center [$iterm getInst]]
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 993 "[$net getName] has no driver"
}

# the scan inputs and scan output gate pins that a net reaches, through buffers
proc scan_order_loads {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match scan_out_gate_* [$inst getName]] ||
          ([string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI")} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $found
}

proc scan_order_trace {block index limit} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set taps {}
  while 1 {
    set loads [scan_order_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 992 "chain $index: [llength $loads] scan loads after [llength $flops] flops"
    }
    set pin [lindex $loads 0]
    set inst [$pin getInst]
    if {[llength $flops] > 0} {
      lappend taps [$pin getNet]
    }
    if {[string match scan_out_gate_* [$inst getName]]} break
    if {[llength $flops] == 0} {
      set head [$pin getNet]
    }
    lappend flops $inst
    if {[llength $flops] > $limit} {
      utl::error FLW 993 "chain $index: more than $limit flops, the chain loops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 993 "chain $index: no flop between scan_in and scan_out"
  }

  # The buffers that repair put between the last flop and the output gate serve the scan output
  # alone, and the new last flop takes them over, so that the long wire to the west edge stays
  # buffered and off the flop's functional loads.
  set tail $pin
  while 1 {
    set net [$tail getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set tail [$driver findITerm A]
  }
  lset taps end [$tail getNet]
  return [dict create flops $flops head $head tail $tail taps $taps]
}

# hops between different leaf nets, and the Manhattan length from the scan input's last driver
# through every flop to the scan output's buffer or gate
proc scan_order_measure {chains dbu} {
  set across 0
  set length 0
  foreach chain $chains {
    set previous [scan_order_source [dict get $chain head]]
    set leaf ""
    foreach flop [dict get $chain flops] {
      set point [scan_order_center $flop]
      set length [expr {$length + [scan_order_distance $previous $point]}]
      set flop_leaf [[$flop findITerm CLK] getNet]
      if {$leaf ne "" && $flop_leaf ne $leaf} {
        incr across
      }
      set leaf $flop_leaf
      set previous $point
    }
    set end [scan_order_center [[dict get $chain tail] getInst]]
    set length [expr {$length + [scan_order_distance $previous $end]}]
  }
  return [list $across [expr {double($length) / $dbu}]]
}

# an open path from start to end through the points, by nearest neighbour and then 2-opt
proc scan_order_path {start points end} {
  set count [llength $points]
  set order {}
  set remaining {}
  for {set index 0} {$index < $count} {incr index} {
    lappend remaining $index
  }
  set here $start
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance inf
    set position 0
    foreach index $remaining {
      set distance [scan_order_distance $here [lindex $points $index]]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set index [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $index
    set here [lindex $points $index]
  }

  set path [list $start {*}[lmap index $order {lindex $points $index}] $end]
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count} {incr first} {
      set before [lindex $path [expr {$first - 1}]]
      set first_point [lindex $path $first]
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        set last_point [lindex $path $last]
        set after [lindex $path [expr {$last + 1}]]
        set gain [expr {[scan_order_distance $before $first_point] + [scan_order_distance $last_point $after]
                        - [scan_order_distance $before $last_point] - [scan_order_distance $first_point $after]}]
        if {$gain > 0} {
          set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
          set order [lreplace $order [expr {$first - 1}] [expr {$last - 1}] \
            {*}[lreverse [lrange $order [expr {$first - 1}] [expr {$last - 1}]]]]
          set first_point [lindex $path $first]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

proc scan_order_check {block before after} {
  set seen [dict create]
  for {set index 0} {$index < [llength $before]} {incr index} {
    set old [lindex $before $index]
    set new [lindex $after $index]
    set length [llength [dict get $new flops]]
    if {$length != [llength [dict get $old flops]]} {
      utl::error FLW 996 "chain $index has $length flops instead of [llength [dict get $old flops]]"
    }
    set domain [dict get $old domain]
    foreach flop [dict get $new flops] {
      if {[dict exists $seen $flop]} {
        utl::error FLW 997 "[$flop getName] is on chains [dict get $seen $flop] and $index"
      }
      dict set seen $flop $index
      if {[clock_port [[$flop findITerm CLK] getNet]] ne $domain} {
        utl::error FLW 997 "chain $index of $domain now holds [$flop getName] of another clock"
      }
    }
    set last [lindex [dict get $new flops] end]
    if {[foreign_fed $last]} {
      utl::error FLW 998 "chain $index ends on [$last getName], which is fed from another clock"
    }
  }
  foreach chain $before {
    foreach flop [dict get $chain flops] {
      if {![dict exists $seen $flop]} {
        utl::error FLW 998 "[$flop getName] is on no chain after the reorder"
      }
    }
  }
}

proc order_scan_chains {{report_file ""}} {
  if {$report_file eq ""} {
    set report_file $::env(REPORTS_DIR)/4_scan_chains.txt
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count $::env(SCAN_CHAINS)
  array unset ::scan_clock_of_net
  set limit 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr limit
    }
  }

  # present chains and their clocks
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [scan_order_trace $block $index $limit]
    set domains [lsort -unique [lmap flop [dict get $chain flops] {clock_port [[$flop findITerm CLK] getNet]}]]
    if {[llength $domains] != 1} {
      utl::error FLW 994 "chain $index runs on clocks $domains"
    }
    dict set chain domain [lindex $domains 0]
    lappend chains $chain
  }
  lassign [scan_order_measure $chains $dbu] across_before wire_before

  # flops by domain and leaf net
  # Each domain's leaves are taken in order of their centre's height and cut into the domain's
  # chains at their present lengths, lowest chain first, so that a chain covers a band of leaves
  # and at most the two leaves at its band's edges are shared with a neighbouring chain.
  set plans [dict create]
  foreach domain [lsort -unique [lmap chain $chains {dict get $chain domain}]] {
    set members {}
    set leaves [dict create]
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [lindex $chains $index]
      if {[dict get $chain domain] ne $domain} continue
      set sum 0
      foreach flop [dict get $chain flops] {
        lassign [scan_order_center $flop] x y
        dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop $x $y]
        incr sum $y
      }
      lappend members [list $index [expr {double($sum) / [llength [dict get $chain flops]]}]]
    }
    set ranked {}
    dict for {leaf flops} $leaves {
      set sum 0
      foreach entry $flops {
        incr sum [lindex $entry 2]
      }
      lappend ranked [list $leaf [expr {double($sum) / [llength $flops]}]]
    }
    set sequence {}
    foreach entry [lsort -real -index 1 $ranked] {
      lappend sequence {*}[lsort -integer -index 2 [dict get $leaves [lindex $entry 0]]]
    }
    set start 0
    foreach member [lsort -real -index 1 $members] {
      set index [lindex $member 0]
      set size [llength [dict get [lindex $chains $index] flops]]
      dict set plans $index [lrange $sequence $start [expr {$start + $size - 1}]]
      incr start $size
    }
    utl::info FLW 942 "$domain: [llength $sequence] flops on [dict size $leaves] leaf nets in [llength $members] chains"
  }

  # order within each chain
  # Leaves are visited from the scan input's driver to the scan output's buffer or gate, and each
  # leaf's flops from the point where the previous leaf ended towards the centre of the next one.
  set orders {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set groups [dict create]
    foreach entry [dict get $plans $index] {
      dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set centres {}
    dict for {leaf flops} $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $flops {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      lappend centres [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
    set start [scan_order_source [dict get $chain head]]
    set end [scan_order_center [[dict get $chain tail] getInst]]
    set leaf_order [scan_order_path $start $centres $end]
    set leaf_flops [dict values $groups]
    set order {}
    set here $start
    for {set position 0} {$position < [llength $leaf_order]} {incr position} {
      set flops [lindex $leaf_flops [lindex $leaf_order $position]]
      if {$position + 1 < [llength $leaf_order]} {
        set next [lindex $centres [lindex $leaf_order [expr {$position + 1}]]]
      } else {
        set next $end
      }
      set points [lmap entry $flops {lrange $entry 1 2}]
      foreach flop_index [scan_order_path $here $points $next] {
        lappend order [lindex $flops $flop_index 0]
      }
      set here [scan_order_center [lindex $order end]]
    }

    # A chain must not end on a flop fed from another clock. The rule and its remedy are copied
    # from flow/scan_stitch.tcl, which moves the chain's last other flop to the end.
    set last [expr {[llength $order] - 1}]
    set keep $last
    while {$keep >= 0 && [foreign_fed [lindex $order $keep]]} {
      incr keep -1
    }
    if {$keep < 0} {
      utl::error FLW 999 "chain $index: every flop is fed from another clock"
    }
    if {$keep != $last} {
      set flop [lindex $order $keep]
      set order [lreplace $order $keep $keep]
      lappend order $flop
      utl::info FLW 943 "chain $index: [expr {$last - $keep}] flops fed from another clock moved off the chain end"
    }
    lappend orders $order
  }

  # reconnect
  # Each flop's scan output keeps its tap, the net from which its old successor took SI. Where
  # placement repair buffered a flop's output, the tap lies behind those buffers. Moving the scan
  # loads to the flops' own outputs instead cost 17 ns of setup TNS at SS before repair
  # (scan-order-1, on rel-3's tree). The chain's first flop takes the net that fed the old first
  # one, so that the scan input keeps its port buffer.
  set tap_of [dict create]
  foreach chain $chains {
    foreach flop [dict get $chain flops] tap [dict get $chain taps] {
      dict set tap_of $flop $tap
    }
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    set previous [dict get [lindex $chains $index] head]
    foreach flop [lindex $orders $index] {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $previous} {
        $pin disconnect
        $pin connect $previous
      }
      set previous [dict get $tap_of $flop]
    }
    set pin [dict get [lindex $chains $index] tail]
    if {[$pin getNet] ne $previous} {
      $pin disconnect
      $pin connect $previous
    }
  }

  # the chains as the database now holds them
  set after {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend after [scan_order_trace $block $index $limit]
  }
  scan_order_check $block $chains $after
  lassign [scan_order_measure $after $dbu] across_after wire_after
  utl::info FLW 944 "scan hops across leaf nets: $across_before before, $across_after after"
  utl::info FLW 945 [format "scan wire estimate: %.0f um before, %.0f um after" $wire_before $wire_after]

  set report [open $report_file w]
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [dict get [lindex $after $index] flops]
    puts $report [format "%2d %-5s %5d %s %s" $index [dict get [lindex $chains $index] domain] \
      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $report
}
