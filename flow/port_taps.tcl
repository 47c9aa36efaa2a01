# port registers near the mean clock arrival
# Sign-off wants each register at a port within 50 ps of its clock's mean arrival at every
# corner. The tree builder balances leaves coarsely, and in full-1 a reset synchronizer's first
# stage sat 63 ps late at SS (freeze-1's successor: four registers 75 to 80 ps late, all on leaves
# at the west edge). A port register more than port_tap_limit from the mean at the slow corner is
# moved to the clock net of the same gating nearest the mean (a leaf, or the net that feeds a
# leaf's buffer) with a pin within port_tap_radius of it, if that net lies within port_tap_target
# of the mean; each net takes at most port_tap_per_net such registers. Needs the parasitics of the routed wires, and returns the nets it changed.
# The measure is sign-off's own SDC procedures, which the functional SDC sources too.

source /opt/signoff/sdc.tcl

set ::port_tap_limit 42e-12
set ::port_tap_target 30e-12
set ::port_tap_radius 45.0
set ::port_tap_per_net 4

# the clock port and the clock gates above a clock net, through buffers and inverters
proc clock_gating {net} {
  set gates {}
  while {1} {
    foreach term [$net getBTerms] {
      return [list [$term getName] $gates]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list "" $gates] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$driver findITerm A]
    } else {
      return [list "" $gates]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $gates] }
    set net [$input getNet]
  }
}

# registers within a few gates of a functional port, in either direction
proc port_registers {} {
  set found [dict create]
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    # The test controls are held by case analysis in the functional mode, and the scan ports
    # time only in the shift mode, whose clock is slow.
    # rst_n has no port budget (set_max_delay alone), so no port path either.
    if {[regexp {^(scan_|test_mode|rst_n$)} [$term getName]]} continue
    set front [list $net]
    set seen [dict create]
    set input [expr {[$term getIoType] eq "INPUT"}]
    for {set depth 0} {$depth <= 8 && [llength $front]} {incr depth} {
      set next {}
      foreach n $front {
        if {[dict exists $seen [$n getName]]} continue
        dict set seen [$n getName] 1
        foreach iterm [$n getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            if {![string match ICG* [$master getName]]} { dict set found [$inst getName] 1 }
            continue
          }
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

proc port_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set ports [port_registers]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    # each register's latency at the slow corner, the mean, and the latency of each leaf net
    set sum 0.0
    set count 0
    set leaf_sum [dict create]
    set leaf_count [dict create]
    set register_leaf [dict create]
    set register_latency [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set time [dict get $corners slow]
      set sum [expr {$sum + $time}]
      incr count
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set name [$net getName]
      dict set register_leaf [[$iterm getInst] getName] $net
      dict set register_latency [[$iterm getInst] getName] $time
      if {![dict exists $leaf_sum $name]} { dict set leaf_sum $name 0.0; dict set leaf_count $name 0 }
      dict set leaf_sum $name [expr {[dict get $leaf_sum $name] + $time}]
      dict incr leaf_count $name
    }
    if {$count == 0} continue
    set mean [expr {$sum / $count}]
    utl::info FLW 961 [format "%s: mean arrival at the slow corner %.1f ps over %d registers" \
      $clock [expr {$mean * 1e12}] $count]

    # candidate nets: each leaf, at its registers' mean latency, and the net above it, at the
    # latency of the leaf driver's input
    set candidates [dict create]
    dict for {name total} $leaf_sum {
      dict set candidates $name [expr {$total / [dict get $leaf_count $name]}]
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set parent [[$input getNet] getName]
        if {[dict exists $candidates $parent]} continue
        set pin [sta::find_pin "[$driver getName]/A"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times $clock slow]} {
          dict set candidates $parent [dict get $times $clock slow]
        }
      }
    }
    set added [dict create]
    dict for {name inst_latency} $register_latency {
      if {![dict exists $ports $name]} continue
      set off [expr {$inst_latency - $mean}]
      if {abs($off) <= $::port_tap_limit} continue
      set inst [$block findInst $name]
      set leaf [dict get $register_leaf $name]
      set gating [clock_gating $leaf]
      lassign [$inst getLocation] x y
      set best ""
      set best_off $off
      dict for {candidate latency} $candidates {
        if {$candidate eq [$leaf getName]} continue
        if {[dict exists $added $candidate] && [dict get $added $candidate] >= $::port_tap_per_net} continue
        set net [$block findNet $candidate]
        if {$net eq "NULL" || [clock_gating $net] ne $gating} continue
        set near 0
        foreach iterm [$net getITerms] {
          lassign [[$iterm getInst] getLocation] dx dy
          if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) <= $::port_tap_radius} { set near 1; break }
        }
        if {!$near} continue
        set candidate_off [expr {$latency - $mean}]
        if {abs($candidate_off) < abs($best_off)} {
          set best $net
          set best_off $candidate_off
        }
      }
      if {$best eq "" || abs($best_off) > $::port_tap_target} {
        utl::warn FLW 962 [format "%s: %.1f ps from the mean, and no leaf of its gating nearby is nearer" \
          $name [expr {$off * 1e12}]]
        continue
      }
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $best
      lappend changed $leaf $best
      dict incr added [$best getName]
      utl::info FLW 963 [format "%s: %.1f ps from the mean, moved from %s to %s (its registers %.1f ps)" \
        $name [expr {$off * 1e12}] [$leaf getName] [$best getName] [expr {$best_off * 1e12}]]
    }
  }
  return $changed
}
