global scan_clock_of_net
set block [ord::get_db_block]
set db [ord::get_db]
array unset scan_clock_of_net

# The port that clocks a net, followed back through clock gates and buffers.
proc clock_port {net} {
  global scan_clock_of_net
  if {[info exists scan_clock_of_net($net)]} {
    return $scan_clock_of_net($net)
  }
  set port ""
  foreach term [$net getBTerms] {
    set port [$term getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set scan_clock_of_net($net) $port
  return $port
}

# True where a flop of another clock or an asynchronous input lies within a few gates before
# the net, as at the first stage of a synchronizer or a handshake's data register. The cone is
# read from the netlist, so that the test does not depend on the constraints.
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

proc remove_if_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_dead [$iterm getInst]
        break
      }
    }
  }
}

# flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}

# chains for each domain
# The split is fixed in the settings, because the SDC gives each chain's ports against its clock.
set order {}
set shares [dict create]
foreach {port count} $::env(SCAN_CHAIN_CLOCKS) {
  if {![dict exists $domains $port]} {
    utl::error FLW 924 "SCAN_CHAIN_CLOCKS names $port, which clocks no scan flop"
  }
  lappend order $port
  dict set shares $port $count
}
dict for {port flops} $domains {
  if {$port ni $order} {
    utl::error FLW 925 "[llength $flops] scan flops on $port, which SCAN_CHAIN_CLOCKS leaves out"
  }
}
if {[tcl::mathop::+ {*}[dict values $shares]] != $::env(SCAN_CHAINS)} {
  utl::error FLW 926 "SCAN_CHAIN_CLOCKS does not add up to $::env(SCAN_CHAINS) chains"
}

# stitch by location
# Each domain is cut into horizontal bands of equal flop count, one chain a band. A chain runs
# east along the lower half of its band and back west along the upper half, so that both of its
# ends lie near the scan ports on the west edge.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set index 0
foreach port $order {
  set flops [lsort -real -index 2 [dict get $domains $port]]
  set count [dict get $shares $port]
  set size [expr {double([llength $flops]) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {int(round($band * $size))}] [expr {int(round(($band + 1) * $size)) - 1}]]
    set half [expr {[llength $members] / 2}]
    set chain [concat \
      [lsort -real -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 1 [lrange $members $half end]]]
    set chain [lmap entry $chain {lindex $entry 0}]

    # A chain must not end on a flop whose data comes from another clock, as at a synchronizer's
    # first stage, because its output may feed only the next stage. The last other flop of the
    # band is moved to the end instead.
    set last [expr {[llength $chain] - 1}]
    set keep $last
    while {$keep >= 0 && [foreign_fed [lindex $chain $keep]]} {
      incr keep -1
    }
    if {$keep < 0} {
      utl::error FLW 927 "chain $index: every flop is fed from another clock"
    }
    if {$keep != $last} {
      set flop [lindex $chain $keep]
      set chain [lreplace $chain $keep $keep]
      lappend chain $flop
      utl::info FLW 922 "chain $index: [expr {$last - $keep}] flops fed from another clock moved off the chain end"
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # scan output gated by test_mode, so that it stays constant in functional operation
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_dead $driver
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $output
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED

    puts $report [format "%2d %-5s %5d %s %s" $index $port [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
}
close $report
utl::info FLW 923 "$total scan flops stitched into $index chains"
