proc stop {message} {
  puts "clock_causes: FAIL $message"
  exit 1
}

if {![info exists ::env(CAUSES_DB)] || ![file exists $::env(CAUSES_DB)]} { stop "CAUSES_DB names no database" }
set mode [expr {[info exists ::env(CAUSES_MODE)] ? $::env(CAUSES_MODE) : "tree"}]
if {$mode ni {tree power}} { stop "CAUSES_MODE is $mode, not tree or power" }
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set standard_cells {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}

# libraries
# The tree is timed at SS and FF as the flow defines them, and power at sign-off's corner (TT).
if {$mode eq "tree"} {
  define_corners slow fast
  set kits {slow SS fast FF}
} else {
  set kits {"" TT}
}
foreach {corner kit} $kits {
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach pattern $standard_cells {
      read_liberty {*}$option $library_dir/asap7sc7p5t_[format $pattern $vt $kit $vt $kit]
    }
  }
  foreach macro {fakeram_256x128 fakeram_32x46} {
    read_liberty {*}$option $library_dir/$macro.lib
  }
}

read_db $::env(CAUSES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# parasitics
if {[info exists ::env(CAUSES_SPEF)]} {
  if {![file exists $::env(CAUSES_SPEF)]} { stop "$::env(CAUSES_SPEF) does not exist" }
  if {$mode eq "tree"} {
    read_spef -corner slow $::env(CAUSES_SPEF)
    read_spef -corner fast $::env(CAUSES_SPEF)
  } else {
    read_spef $::env(CAUSES_SPEF)
  }
  puts "parasitics $::env(CAUSES_SPEF)"
} elseif {[info exists ::env(CAUSES_ESTIMATE)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wires on M5"
} else {
  stop "give CAUSES_SPEF, or CAUSES_ESTIMATE=1 for a database without extracted parasitics"
}

# clock tree walk
# Each net is followed back through buffers, inverters and clock gates to a port. A net's chain is
# the list of driving instances from the port down, and its gates are the clock gates in it.
array set chain_of {}
array set port_of {}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} { return [$inst findITerm A] }
  return "NULL"
}

proc trace {net} {
  global chain_of port_of
  set name [$net getName]
  if {[info exists chain_of($name)]} { return $name }
  set chain_of($name) {}
  set port_of($name) ""
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set port_of($name) [[lindex $ports 0] getName]
    return $name
  }
  set source [net_driver $net]
  if {$source eq ""} { return $name }
  set inst [$source getInst]
  set upstream [clock_input $inst]
  if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} { return $name }
  set parent [trace [$upstream getNet]]
  set port_of($name) $port_of($parent)
  set chain_of($name) [concat $chain_of($parent) [list [$inst getName]]]
  return $name
}

proc gates_in {chain} {
  set gates {}
  foreach name $chain {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[string match ICG* [$master getName]]} { lappend gates $name }
  }
  return $gates
}

# branch of a sink, from its gates with generate indices folded
proc branch_label {gates} {
  if {![llength $gates]} { return "clk ungated" }
  set parts {}
  foreach gate $gates {
    regsub {\.u_icg$} $gate {} gate
    regsub -all {\\?\[[0-9]+\\?\]} $gate {[*]} gate
    regsub {^u_record_buffer\.gate_[ab][0-9]$} $gate {u_record_buffer.gate_*} gate
    lappend parts $gate
  }
  return [join $parts " > "]
}

proc stage_kind {name gates_above last} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {[string match ICG* $master]} {
    if {[string match u_gate_* $name]} { return "root gate" }
    if {[string match u_record_buffer.gate_* $name]} { return "bank gate" }
    if {[string match u_sequencer.u_data_gate* $name]} { return "data gate" }
    return "second-level gate"
  }
  if {[string match delaybuf_* $name]} { return "delay chain" }
  if {$last} { return "leaf buffer" }
  if {$gates_above} { return "branch buffer" }
  return "trunk buffer"
}

# clock tree cells of one clock: every driver in a chain from the port
proc tree_cells {port} {
  global chain_of port_of
  set cells [dict create]
  foreach name [array names chain_of] {
    if {$port_of($name) ne $port} continue
    set chain $chain_of($name)
    set gates_above 0
    foreach inst $chain {
      dict set cells $inst $gates_above
      if {[string match ICG* [[[[ord::get_db_block] findInst $inst] getMaster] getName]]} { incr gates_above }
    }
  }
  return $cells
}

# sinks: register clock pins and the macros' clock pins
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { stop "macro [$inst getName] has no clk pin" }
    dict set sinks [$inst getName] [list $iterm macro]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { stop "register [$inst getName] has no CLK pin" }
    dict set sinks [$inst getName] [list $iterm register]
  }
}
set untraced 0
dict for {name sink} $sinks {
  set net [[lindex $sink 0] getNet]
  if {$net eq "NULL"} { stop "$name has no clock net" }
  set net [trace $net]
  if {$port_of($net) eq ""} { incr untraced }
  dict set sinks $name [list {*}$sink $net]
}
if {$untraced} { stop "$untraced sinks have a clock net that leads to no clock port" }

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set clk_term [$block findBTerm clk]
if {$clk_term eq "NULL"} { stop "no clk port" }
set clk_pin ""
foreach bpin [$clk_term getBPins] {
  set box [$bpin getBBox]
  set clk_pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {$clk_pin eq ""} { stop "the clk port has no pin shape" }

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }
proc low {values} { expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0} }
proc high {values} { expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0} }

proc output_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return "$name/[expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]"
}

# part of the clk tree that each tree cell and each register's clock pin belongs to
proc part_of {chain} {
  set gates [gates_in $chain]
  if {![llength $gates]} { return "ungated" }
  set root [lindex $gates 0]
  regsub {\.u_icg$} $root {} root
  if {[string match u_record_buffer.gate_* $root]} { return "bank gates" }
  return $root
}

if {$mode eq "power"} {
  # the SDC and the activity of each window
  # A window is a name and a VCD of the bench, read as power_ratio.py reads it, or a Tcl file that
  # sets every pin's activity, as sign-off's activity file does.
  if {[info exists ::env(CAUSES_SDC_NS)]} { set_cmd_units -time ns -capacitance pF -resistance kOhm }
  set sdc [expr {[info exists ::env(CAUSES_SDC)] ? $::env(CAUSES_SDC) : "constraints/func.sdc"}]
  if {![file exists $sdc]} { stop "$sdc does not exist" }
  read_sdc $sdc
  if {![info exists ::env(CAUSES_WINDOWS)] || [llength $::env(CAUSES_WINDOWS)] % 2} {
    stop "CAUSES_WINDOWS must hold pairs of a window name and an activity file"
  }

  # clock tree cells and registers by part
  set leaf_drivers [dict create]
  dict for {name sink} $sinks {
    lassign $sink iterm kind net
    if {$port_of($net) ne "clk" || ![llength $chain_of($net)]} continue
    dict set leaf_drivers [lindex $chain_of($net) end] 1
  }
  set cell_part [dict create]
  dict for {name gates_above} [tree_cells clk] {
    set inst [$block findInst $name]
    set net [trace [[clock_input $inst] getNet]]
    set part [part_of [concat $chain_of($net) [list $name]]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set role gates
    } elseif {[dict exists $leaf_drivers $name]} {
      set role "leaf buffers"
    } elseif {$part eq "ungated"} {
      set role "trunk buffers and delay chains"
    } else {
      set role "branch buffers and delay chains"
    }
    dict set cell_part $name [list $part $role]
  }
  dict for {name gates_above} [tree_cells hclk] { dict set cell_part $name [list hclk "tree cells"] }
  set register_part [dict create]
  set register_pins [dict create]
  dict for {name sink} $sinks {
    lassign $sink iterm kind net
    if {$kind ne "register"} continue
    set part [expr {$port_of($net) eq "hclk" ? "hclk" : [part_of $chain_of($net)]}]
    dict set register_part $name $part
    set pins {}
    foreach other [[$block findInst $name] getITerms] {
      if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL" || [[$other getMTerm] getName] eq "CLK"} continue
      set pin [sta::find_pin [$other getName]]
      if {$pin ne "" && $pin ne "NULL"} { lappend pins $pin }
    }
    dict set register_pins $name $pins
  }

  set results [dict create]
  foreach {window activity} $::env(CAUSES_WINDOWS) {
    if {![file exists $activity]} { stop "$activity does not exist" }
    set started [clock seconds]
    if {[string match *.vcd $activity]} {
      read_vcd -scope TOP/strsort_tb/dut $activity
    } else {
      namespace eval ::so {}
      source $activity
    }
    report_activity_annotation
    set design [sta::design_power [sta::cmd_scene]]
    dict set results $window design $design

    # tree cells, with the switching power of the nets they drive
    set sums [dict create]
    dict for {name place} $cell_part {
      set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
      dict set sums $place [expr {([dict exists $sums $place] ? [dict get $sums $place] : 0.0) + [lindex $power 3]}]
    }

    # Registers' clock pins: each register's power again with every other pin held still at its
    # duty, so that only the clock pin's internal power is left beside leakage.
    # Every change of activity makes the next power query propagate activities again, so all
    # registers are read before any pin is held.
    set registers [dict create]
    dict for {name part} $register_part {
      dict set registers $name [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
    }
    set duties {}
    dict for {name part} $register_part {
      foreach pin [dict get $register_pins $name] { lappend duties $pin [lindex [get_property $pin activity] 1] }
    }
    foreach {pin duty} $duties { sta::set_power_pin_activity $pin 0 $duty }
    set all_registers 0.0
    dict for {name part} $register_part {
      set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
      set all_registers [expr {$all_registers + [lindex [dict get $registers $name] 3]}]
      set place [list $part "register clock pins"]
      dict set sums $place [expr {([dict exists $sums $place] ? [dict get $sums $place] : 0.0) + [lindex $power 0]}]
    }
    dict set results $window parts $sums
    dict set results $window registers $all_registers
    puts [format "window %s: %s, %d s" $window $activity [expr {[clock seconds] - $started}]]
  }

  # table
  set windows [dict keys $results]
  set places {}
  foreach window $windows { set places [lsort -unique [concat $places [dict keys [dict get $results $window parts]]]] }
  set order {ungated u_gate_datapath u_gate_fetch u_gate_memory u_gate_loader u_gate_bist u_sequencer.u_data_gate {bank gates} hclk}
  set header [format "%-28s %-32s" part role]
  foreach window $windows { append header [format " %11s" "$window mW"] }
  puts $header
  foreach part $order {
    foreach place $places {
      if {[lindex $place 0] ne $part} continue
      set line [format "%-28s %-32s" $part [lindex $place 1]]
      foreach window $windows {
        set parts [dict get $results $window parts]
        append line [format " %11.3f" [expr {[dict exists $parts $place] ? [dict get $parts $place] * 1e3 : 0.0}]]
      }
      puts $line
    }
  }
  foreach place $places {
    if {[lindex $place 0] ni $order} { stop "part $place is not in the table" }
  }
  foreach {label index} {"clk tree cells" clk "register clock pins, clk" registers} {
    set line [format "%-61s" "sum of $label"]
    foreach window $windows {
      set total 0.0
      dict for {place value} [dict get $results $window parts] {
        lassign $place part role
        if {$part eq "hclk"} continue
        if {($index eq "registers") == ($role eq "register clock pins")} { set total [expr {$total + $value}] }
      }
      append line [format " %11.3f" [expr {$total * 1e3}]]
    }
    puts $line
  }
  # design_power gives internal, switching, leakage and total for the design, then for the
  # sequential, combinational, clock, macro and pad groups
  foreach {label column} {"clock group" 3 "sequential group" 1 "total" 0} {
    set line [format "%-61s" "design $label"]
    foreach window $windows {
      set design [dict get $results $window design]
      append line [format " %11s" [format %.3f [expr {[lindex $design [expr {$column * 4 + 3}]] * 1e3}]]]
    }
    puts $line
  }
  exit 0
}

# constraints as the flow's repair sees them (flow.sdc): test controls free, 10 ps more input hold
set ::clock_tree_built 1
set ::test_controls_free 1
set ::port_hold_margin 10
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { stop "[get_name $clock] is not propagated after the SDC" }
}

# hold buffers and the endpoints that each one feeds through buffers and inverters
array set feeds {}
proc endpoints_of {inst} {
  global feeds
  set name [$inst getName]
  if {[info exists feeds($name)]} { return $feeds($name) }
  set feeds($name) {}
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        set found [concat $found [endpoints_of $load]]
      } else {
        lappend found [list pin [$iterm getName]]
      }
    }
    foreach term [$net getBTerms] { lappend found [list port [$term getName]] }
  }
  set feeds($name) [lsort -unique $found]
  return $feeds($name)
}

proc endpoint_class {endpoint} {
  lassign $endpoint type name
  if {$type eq "port"} { return "output port" }
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  if {[$master isBlock]} { return "SRAM input" }
  if {[string match ICG* [$master getName]]} { return [expr {$pin eq "ENA" ? "clock gate enable" : "clock gate $pin"}] }
  if {[$master isSequential]} {
    switch -- $pin {
      SI { return "scan input" }
      D { return "D pin" }
      default { return "register $pin" }
    }
  }
  return "logic input"
}

set hold_last [expr {[info exists ::env(CAUSES_HOLD_LAST)] ? $::env(CAUSES_HOLD_LAST) : ""}]
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} { lappend holds [list $inst $number] }
}
if {![llength $holds]} { stop "no hold buffers (hold*) in the database" }
set hold_classes [dict create]
set endpoint_holds [dict create]
foreach hold $holds {
  lassign $hold inst number
  set ends [endpoints_of $inst]
  if {![llength $ends]} { stop "[$inst getName] feeds no endpoint" }
  set classes {}
  foreach end $ends {
    lappend classes [endpoint_class $end]
    dict lappend endpoint_holds $end [$inst getName]
  }
  set classes [lsort -unique $classes]
  set label [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
  set stage [expr {$hold_last eq "" ? "" : ($number <= $hold_last ? "cts" : "later")}]
  dict lappend hold_classes $label $stage
}

# clock arrival at FF of the edge that a clock pin sees rising, early (min) or late (max), of
# whichever clock reaches it
proc clock_time {pin_name min_max} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { stop "$pin_name is not in the timing graph" }
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ fast \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0 * 1e-12}]
    set time [expr {([$path arrival] - $edge) * 1e12}]
    if {$found eq "" || ($min_max eq "min" ? $time < $found : $time > $found)} { set found $time }
  }
  $paths finish
  if {$found eq ""} { stop "$pin_name has no clock arrival at FF" }
  return $found
}

# the worst hold path at FF to or through each endpoint: launch register, launch and capture
# clock arrivals, slack and the path's own endpoint
# A path from an input port counts from the port's input delay, which sign-off's SDC procedures
# refer to the mean clock arrival.
proc hold_end {endpoint} {
  lassign $endpoint type name
  set through [expr {[endpoint_class $endpoint] eq "logic input"}]
  if {$type eq "port"} {
    set object [get_ports -quiet $name]
  } else {
    set object [sta::find_pin $name]
  }
  if {$object eq "" || $object eq "NULL"} { stop "$name is not in the timing graph" }
  set ends [find_timing_paths -path_delay min [expr {$through ? "-through" : "-to"}] $object -corner fast \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set launcher ""
  if {[string first / $start_name] >= 0} {
    set launcher [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$launcher eq "NULL"} { stop "$start_name, the start of a hold path, is not in the database" }
    set master [$launcher getMaster]
    set clock_pin [expr {[$master isBlock] ? "clk" : "CLK"}]
    set launch [clock_time [$launcher getName]/$clock_pin min]
    set source [expr {[$master isBlock] ? "a macro" : "a register"}]
    set clock_net [trace [[$launcher findITerm $clock_pin] getNet]]
    if {$::port_of($clock_net) ne "clk"} { append source " on $::port_of($clock_net)" }
  } else {
    set launch [expr {[[[$end path] start_path] arrival] * 1e12}]
    set source "an input port"
  }
  set finish [get_property $end endpoint]
  set finish_name [get_full_name $finish]
  if {[string first / $finish_name] >= 0} {
    set iterm [sta::sta_to_db_pin $finish]
    if {$iterm eq "NULL"} { stop "$finish_name, the end of a hold path, is not in the database" }
    set finish_name [$iterm getName]
  }
  return [list $launcher $launch [expr {[$end target_clk_delay] * 1e12}] [expr {[$end slack] * 1e12}] $finish_name $source]
}

proc hold_table {title} {
  global endpoint_holds
  set rows [dict create]
  set hops [dict create]
  set missing 0
  dict for {endpoint buffers} $endpoint_holds {
    set class [endpoint_class $endpoint]
    set path [hold_end $endpoint]
    if {![llength $path]} { incr missing; continue }
    lassign $path launcher launch capture slack path_end source
    if {$class eq "logic input"} {
      set class "logic, then [endpoint_class [list [expr {[string first / $path_end] < 0 ? "port" : "pin"}] $path_end]]"
    }
    if {[string match *D?pin $class] || $source ni {"a register" "an input port"}} { append class ", from $source" }
    foreach {key value} [list launch $launch capture $capture difference [expr {$capture - $launch}] slack $slack] {
      dict lappend rows $class $key $value
    }
    if {$class eq "scan input"} {
      set from $launcher
      set to [[ord::get_db_block] findInst [lindex [split [lindex $endpoint 1] /] 0]]
      if {$source ne "a register"} {
        dict lappend hops "from $source" [expr {$capture - $launch}]
        continue
      }
      set from_net [trace [[$from findITerm CLK] getNet]]
      set to_net [trace [[$to findITerm CLK] getNet]]
      set leaf [expr {$from_net eq $to_net ? "same leaf net" : "different leaf nets"}]
      set gating [expr {[gates_in $::chain_of($from_net)] eq [gates_in $::chain_of($to_net)] ? "same gates" : "different gates"}]
      dict lappend hops "$leaf, $gating" [expr {$capture - $launch}]
    }
  }
  if {$missing} { stop "$missing hold endpoints have no timed path at FF" }
  puts "\n$title"
  puts [format "%-48s %9s %21s %21s %21s %9s %9s" class endpoints "launch mean (range)" "capture mean (range)" \
          "difference mean (range)" "slack min" "slack mean"]
  dict for {class values} $rows {
    set columns [dict create]
    foreach {key value} $values { dict lappend columns $key $value }
    set line [format "%-48s %9d" $class [llength [dict get $columns launch]]]
    foreach key {launch capture difference} {
      set list [dict get $columns $key]
      append line [format " %7.1f (%5.1f %5.1f)" [mean $list] [low $list] [high $list]]
    }
    append line [format " %9.1f %9.1f" [low [dict get $columns slack]] [mean [dict get $columns slack]]]
    puts $line
  }
  puts [format "\n%-45s %6s %24s" "scan hops with hold buffers" hops "difference mean (range)"]
  dict for {kind values} $hops {
    puts [format "%-45s %6d %8.1f (%6.1f %6.1f)" $kind [llength $values] [mean $values] [low $values] [high $values]]
  }
}

puts "\nhold buffers (hold*) by the class of endpoint they feed through buffers and inverters"
puts [format "%-60s %8s %10s %8s" class buffers "cts stage" later]
set total 0
dict for {label stages} $hold_classes {
  set cts [llength [lsearch -all $stages cts]]
  set later [llength [lsearch -all $stages later]]
  puts [format "%-60s %8d %10s %8s" $label [llength $stages] [expr {$hold_last eq "" ? "-" : $cts}] \
          [expr {$hold_last eq "" ? "-" : $later}]]
  incr total [llength $stages]
}
puts [format "%-60s %8d" total $total]
set per_endpoint {}
dict for {endpoint buffers} $endpoint_holds { lappend per_endpoint [llength $buffers] }
puts [format "endpoints fed %d, hold buffers an endpoint sees: mean %.2f, at most %d" \
        [llength $per_endpoint] [mean $per_endpoint] [high $per_endpoint]]

# The hold part takes about 7 minutes on the routed block, so CAUSES_PARTS=tree leaves it out.
set parts [expr {[info exists ::env(CAUSES_PARTS)] ? $::env(CAUSES_PARTS) : "hold tree"}]
if {"hold" in $parts} {
  sta::worst_slack_cmd min
  hold_table "hold paths at FF with the SDC's derates (5% early and late), ps"
}
unset_timing_derate
if {"hold" in $parts} {
  hold_table "hold paths at FF without derates (the tree's own delays), ps"
}
if {"tree" ni $parts} { exit 0 }

# clock arrivals at SS and FF without derates: the late arrival of the edge the pin sees rising
array set arrivals {}
proc arrival {pin_name} {
  global arrivals
  if {[info exists arrivals($pin_name)]} { return $arrivals($pin_name) }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { stop "$pin_name is not in the timing graph" }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> corner clock mark]} continue
    if {$clock ne "clk"} continue
    set edge [expr {$mark eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0 * 1e-12}]
    set time [expr {([$path arrival] - $edge) * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
  }
  $paths finish
  if {![dict exists $found slow] || ![dict exists $found fast]} { stop "$pin_name has no clk arrival at a corner" }
  set arrivals($pin_name) [list [dict get $found slow] [dict get $found fast]]
  return $arrivals($pin_name)
}

# stages from the port to each clk sink
source [file join [file dirname [info script]] .. flow port_taps.tcl]
set port_registers [port_registers]
sta::worst_slack_cmd max
set classes [dict create]
set kinds {"trunk buffer" "delay chain" "root gate" "data gate" "bank gate" "second-level gate" "branch buffer" "leaf buffer" "sink wire"}
set stage_delay [dict create]
set register_times {}
dict for {name sink} $sinks {
  lassign $sink iterm kind net
  if {$port_of($net) ne "clk"} continue
  set chain $chain_of($net)
  set class [branch_label [gates_in $chain]]
  if {$kind eq "macro"} { set class "macros: $class" }
  set groups [list $class]
  if {[dict exists $port_registers $name]} { lappend groups "port registers" }
  if {$kind eq "register"} { lappend groups "all registers" }
  set previous {0.0 0.0}
  set gates_above 0
  set per_kind [dict create]
  foreach stage $chain {
    set last [expr {$stage eq [lindex $chain end]}]
    set kind_name [stage_kind $stage $gates_above $last]
    if {[string match *gate $kind_name]} { incr gates_above }
    set time [arrival [output_pin $stage]]
    set added [list [expr {[lindex $time 0] - [lindex $previous 0]}] [expr {[lindex $time 1] - [lindex $previous 1]}]]
    dict set stage_delay $stage [list $kind_name {*}$added]
    dict lappend per_kind $kind_name $added
    set previous $time
  }
  set time [arrival [$iterm getName]]
  dict lappend per_kind "sink wire" [list [expr {[lindex $time 0] - [lindex $previous 0]}] [expr {[lindex $time 1] - [lindex $previous 1]}]]
  if {$kind eq "register"} { lappend register_times [list [lindex $time 0] $name] }
  foreach group $groups {
    dict lappend classes $group [list $time $per_kind]
  }
}

puts "\nclk insertion by class of sink, without derates (ps); each level is the delay from the stage above's output to its own output"
puts [format "%-64s %6s %7s %7s %13s  %s" class sinks "SS" "FF" "SS range" "SS by level: stages x mean ps (FF)"]
foreach class [lsort [dict keys $classes]] {
  set members [dict get $classes $class]
  set slow {}
  set fast {}
  set levels [dict create]
  foreach member $members {
    lassign $member time per_kind
    lappend slow [lindex $time 0]
    lappend fast [lindex $time 1]
    dict for {kind_name values} $per_kind {
      set s 0.0; set f 0.0
      foreach value $values { set s [expr {$s + [lindex $value 0]}]; set f [expr {$f + [lindex $value 1]}] }
      dict lappend levels $kind_name [list [llength $values] $s $f]
    }
  }
  set count [llength $members]
  set text {}
  foreach kind_name $kinds {
    if {![dict exists $levels $kind_name]} continue
    set n 0; set s 0.0; set f 0.0
    foreach entry [dict get $levels $kind_name] { set n [expr {$n + [lindex $entry 0]}]; set s [expr {$s + [lindex $entry 1]}]; set f [expr {$f + [lindex $entry 2]}] }
    lappend text [format "%s %.1fx %.1f (%.1f)" $kind_name [expr {double($n) / $count}] [expr {$s / $count}] [expr {$f / $count}]]
  }
  puts [format "%-64s %6d %7.1f %7.1f %6.1f-%6.1f  %s" $class $count [mean $slow] [mean $fast] [low $slow] [high $slow] [join $text "; "]]
}

# tree cells of clk by kind
puts "\nclk tree cells by level, without derates"
puts [format "%-18s %6s %-58s %9s %9s %13s" level cells masters "SS ps" "FF ps" "um from above"]
set by_kind [dict create]
dict for {stage values} $stage_delay {
  dict lappend by_kind [lindex $values 0] [list $stage {*}[lrange $values 1 2]]
}
foreach kind_name $kinds {
  if {![dict exists $by_kind $kind_name]} continue
  set masters [dict create]
  set slow {}; set fast {}; set reach {}
  foreach entry [dict get $by_kind $kind_name] {
    lassign $entry stage s f
    set inst [$block findInst $stage]
    dict incr masters [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}]
    lappend slow $s
    lappend fast $f
    set input_net [[clock_input $inst] getNet]
    set source [net_driver $input_net]
    set from [expr {$source eq "" ? $clk_pin : [location [$source getInst]]}]
    lappend reach [distance $from [location $inst]]
  }
  set names {}
  dict for {master count} $masters { lappend names "$count $master" }
  puts [format "%-18s %6d %-58s %9.1f %9.1f %13.1f" $kind_name [llength $slow] [join $names ", "] \
          [mean $slow] [mean $fast] [mean $reach]]
}

# deepest and shallowest register
proc branch_table {title sink_name} {
  global sinks chain_of stage_delay clk_pin block
  lassign [dict get $sinks $sink_name] iterm kind net
  puts "\n$title: $sink_name"
  puts [format "%-58s %-16s %-18s %8s %8s %8s %8s %9s" stage cell level "SS ps" "FF ps" "SS at" "FF at" "from um"]
  set from $clk_pin
  foreach stage $chain_of($net) {
    set inst [$block findInst $stage]
    lassign [dict get $stage_delay $stage] kind_name s f
    lassign [arrival [output_pin $stage]] at_slow at_fast
    puts [format "%-58s %-16s %-18s %8.1f %8.1f %8.1f %8.1f %9.1f" $stage [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}] \
            $kind_name $s $f $at_slow $at_fast [distance $from [location $inst]]]
    set from [location $inst]
  }
  lassign [arrival [$iterm getName]] at_slow at_fast
  set last [arrival [output_pin [lindex $chain_of($net) end]]]
  puts [format "%-58s %-16s %-18s %8.1f %8.1f %8.1f %8.1f %9.1f" [$iterm getName] "" "sink wire" \
          [expr {$at_slow - [lindex $last 0]}] [expr {$at_fast - [lindex $last 1]}] $at_slow $at_fast \
          [distance $from [location [$iterm getInst]]]]
}
set register_times [lsort -real -index 0 $register_times]
branch_table "latest register at SS" [lindex $register_times end 1]
branch_table "earliest register at SS" [lindex $register_times 0 1]
set latest_port ""
foreach entry [lreverse $register_times] {
  if {[dict exists $port_registers [lindex $entry 1]]} { set latest_port [lindex $entry 1]; break }
}
branch_table "latest port register at SS" $latest_port

# root, bank and data gates against the clk pin, and the registers that drive their enables
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set source [net_driver $net]
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
puts [format "\nclk pin at (%.1f, %.1f) um" {*}$clk_pin]
puts [format "%-36s %-16s %16s %8s %8s %8s   %-40s %16s %8s %8s %8s" gate cell "at um" "from clk" "CLK SS" "CLK FF" "enable register" "at um" "to gate" "CLK SS" "CLK FF"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_gate_|u_record_buffer\.gate_|u_sequencer\.u_data_gate)} $name]} continue
  set place [location $inst]
  lassign [arrival $name/CLK] gate_slow gate_fast
  set register [enable_register $inst]
  set line [format "%-36s %-16s %7.1f, %6.1f %8.1f %8.1f %8.1f" $name [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}] {*}$place \
              [distance $clk_pin $place] $gate_slow $gate_fast]
  if {$register eq ""} {
    append line "   enable not driven by a register"
  } else {
    set register_place [location $register]
    lassign [arrival [$register getName]/CLK] register_slow register_fast
    append line [format "   %-40s %7.1f, %6.1f %8.1f %8.1f %8.1f" [$register getName] {*}$register_place \
                   [distance $register_place $place] $register_slow $register_fast]
  }
  puts $line
}
