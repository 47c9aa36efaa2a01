# The ECO stage: threshold-voltage swaps on the routed database, timed on its extracted wires.
#
# A cell and its twins of the other threshold voltages share one footprint, one set of pin
# shapes and one input capacitance within a few percent, so a swap needs no placement and no
# routing: only the GDS changes. The specification allows SLVT on the critical paths, on at most
# 28% of the cells (its section on cells and threshold voltage).
#   clock: register clock pins over 55 ps at TT are reported after the swaps, never repaired.
#   slew:  the driver of a net over the Liberty slew limit at SS goes to SLVT.
#   setup: cells on a path under the setup target go to SLVT, the slowest stages first, until the
#          path's estimated gain covers its miss; flops and clock cells are left alone.
#   hold:  cells on a path under the hold target go one step slower (SLVT to LVT, LVT to RVT),
#          launching flop included, where the setup slack through the cell allows it.
# Parasitics come from extraction of the routed database with the sign-off rules and the via
# resistances that sign-off sets (flow/eco_extract.tcl), read for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# the masters of the other threshold voltages (ASAP7_USE_VT names them for this stage)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 5.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 3.0}]
set max_passes 40
set report [open $::env(REPORTS_DIR)/5_eco_vt.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# parasitics from flow/eco_extract.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# the twin of a master at another threshold voltage, or "" where the kit has none
proc twin {master flavor} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    return ""
  }
  set other [$db findMaster $stem$flavor]
  if {$other eq "NULL" || [get_lib_cells -quiet $stem$flavor] eq ""} {
    return ""
  }
  return $stem$flavor
}
proc flavor {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the data-path stages of a path: {instance delay} for each cell output on it
proc stages {path_end} {
  set result {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # the first point is the launching cell's output, taken with no delay of its own
    if {[sta::pin_direction $pin] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lappend result [list $inst [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
    }
    set previous $arrival
  }
  return $result
}

# Worst slacks come from the path search that report_checks uses. After a flop is swapped,
# worst_slack can keep the new cell's data pin with no required time and return minus its arrival
# (rel-3: -1174.52 ps at r_data[145]/D, while the paths gave +5.14 ps).
proc wns {kind} {
  set worst [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "no constrained $kind path found"
  }
  return [format %.2f [get_property [lindex $worst 0] slack]]
}
proc counts {} {
  global block
  set n [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set flavor [flavor [[$inst getMaster] getName]]
    if {$flavor ne "" && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE"} {
      dict incr n $flavor
    }
  }
  return $n
}

say "before: setup [wns max] ps, hold [wns min] ps, cells by threshold [counts]"
set swapped [dict create]

# slew
# A driver whose net breaks the Liberty slew limit at SS on the extracted wires goes to SLVT,
# which drives harder in the same footprint (rel-4: a NOR2x1 over 76 um of wire gave 339 ps
# against 320, where the repair at global routing had passed it on the estimate).
proc slew_violators {} {
  set file $::env(REPORTS_DIR)/5_eco_vt_slew.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}
set violators [slew_violators]
set slew_swaps 0
foreach pin $violators {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} continue
    set inst [$candidate getInst]
    set master [[$inst getMaster] getName]
    set faster [twin $master SL]
    if {$faster eq "" || [dict exists $swapped [$inst getName]] || [[$inst getMaster] isSequential] || [on_clock $inst]} {
      continue
    }
    dict set swapped [$inst getName] $master
    replace_cell [$inst getName] $faster
    incr slew_swaps
  }
}
say "slew: [llength $violators] pins over the limit at SS, $slew_swaps drivers to SLVT, [llength [slew_violators]] pins over after"

set setup_swaps 0

# setup
# Gains are estimated from the kit's tables at SS: SLVT is about 12% faster than LVT and about
# 28% faster than RVT at equal load and slew.
set gain [dict create L 0.12 R 0.28]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # Paths are read in full before any swap: a swap invalidates the timer's path objects.
  set paths [lmap path_end $ends { list [get_property $path_end slack] [stages $path_end] }]
  set moves 0
  foreach path $paths {
    lassign $path slack path_stages
    set need [expr {($setup_target - $slack) * 1.2}]
    set candidates {}
    foreach stage $path_stages {
      lassign $stage inst delay
      set master [$inst getMaster]
      set flavor [flavor [$master getName]]
      if {[$master isSequential] || [$master isBlock] || ![dict exists $gain $flavor] || [on_clock $inst]} {
        continue
      }
      lappend candidates [list $inst [expr {$delay * [dict get $gain $flavor]}]]
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {$need <= 0} {
        break
      }
      lassign $candidate inst estimate
      set master [[$inst getMaster] getName]
      set faster [twin $master SL]
      if {$faster eq "" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      dict set swapped [$inst getName] $master
      replace_cell [$inst getName] $faster
      set need [expr {$need - $estimate}]
      incr moves
    }
  }
  incr setup_swaps $moves
  say "setup pass $pass: [llength $ends] endpoints under $setup_target ps, $moves cells to SLVT, setup now [wns max] ps"
  if {$moves == 0} {
    break
  }
}

# hold
set hold_swaps 0
set slower [dict create SL L L R]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set paths [lmap path_end $ends { stages $path_end }]
  set moves 0
  foreach path_stages $paths {
    foreach stage $path_stages {
      lassign $stage inst delay
      set master [$inst getMaster]
      set flavor [flavor [$master getName]]
      if {[$master isBlock] || ![dict exists $slower $flavor] || [on_clock $inst]} {
        continue
      }
      set to [twin [$master getName] [dict get $slower $flavor]]
      if {$to eq ""} {
        continue
      }
      set from [$master getName]
      replace_cell [$inst getName] $to
      # keep the swap only if no setup path through the cell falls under the target
      set through 1e30
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
          set through [expr {min($through, [get_property $pin slack_max])}]
        }
      }
      if {$through < $setup_target} {
        replace_cell [$inst getName] $from
        continue
      }
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $from
      }
      incr moves
      break
    }
  }
  incr hold_swaps $moves
  say "hold pass $pass: [llength $ends] endpoints under $hold_target ps, $moves cells one threshold slower, hold now [wns min] ps"
  if {$moves == 0} {
    break
  }
}

set total [counts]
set cells [expr {[dict get $total R] + [dict get $total L] + [dict get $total SL]}]
say "after: setup [wns max] ps, hold [wns min] ps, cells by threshold $total"
say [format "SLVT share %.2f%% of %d cells (the specification's limit is 28%%)" \
  [expr {100.0 * [dict get $total SL] / $cells}] $cells]
say "swapped cells: [dict size $swapped] ($slew_swaps for slew, $setup_swaps for setup, $hold_swaps for hold)"
foreach name [lsort [dict keys $swapped]] {
  puts $report "swap $name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_eco_vt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_eco_vt_hold.rpt
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# clock-pin slew at TT, reported and not repaired
# The stage loads no TT libraries, so scripts/clock_slew.tcl reads the written database with this
# stage's parasitics in a session of its own. A pin over 55 ps is a fault of the clock tree and the
# stage goes on, but a check that ends without its summary line stops the stage.
set slew_report $::env(REPORTS_DIR)/5_eco_clock_slew.txt
set slew_script [file normalize [file dirname [info script]]/../scripts/clock_slew.tcl]
catch {exec env SLEW_DB=$::env(RESULTS_DIR)/5_route.odb SLEW_SPEF=$::env(RESULTS_DIR)/5_4_eco.spef \
  SLEW_CORNER=TT SLEW_LIMIT=55 openroad -no_splash -no_init -threads 1 -exit $slew_script >$slew_report 2>@1}
set channel [open $slew_report]
set summary [lsearch -inline -regexp [split [read $channel] \n] {^clock_slew: (PASS|FAIL) \d+ of \d+ register}]
close $channel
if {$summary eq ""} {
  utl::error FLW 975 "the clock-pin slew check at TT did not finish, see $slew_report"
} elseif {[string match "clock_slew: FAIL*" $summary]} {
  utl::warn FLW 976 "clock tree fault, not repaired: [string range $summary 17 end]"
} else {
  utl::info FLW 977 [string range $summary 12 end]
}
