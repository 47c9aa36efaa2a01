proc stop {message} {
  puts "clock_trace: FAIL $message"
  exit 1
}

if {![info exists ::env(TRACE_DB)] || ![file exists $::env(TRACE_DB)]} { stop "TRACE_DB names no database" }
if {![info exists ::env(TRACE_PARASITICS)]} { stop "TRACE_PARASITICS is neither placement, global_routing nor a SPEF folder" }

# corners as the flow defines them, every threshold voltage loaded
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach pattern [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                       OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                       SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$pattern
    }
  }
  foreach macro {fakeram_256x128 fakeram_32x46} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics
# placement: the clock tree stage's estimate (the platform's layer RC, clock wires on the layers
# of CLOCK_LAYERS, M5 and M6 by default), written out as SPEF so that each net's R and C can be
# read beside the extracted figures
if {$::env(TRACE_PARASITICS) eq "placement"} {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : {M5 M6}}]
  if {[info exists ::env(CLOCK_RC)]} {
    lassign $::env(CLOCK_RC) h_res h_cap v_res v_cap
    set_wire_rc -clock -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
    set clock_layers "h $h_res kohm/um $h_cap fF/um, v $v_res kohm/um $v_cap fF/um"
  } elseif {[llength $clock_layers] == 1} {
    set_wire_rc -clock -layer $clock_layers
  } else {
    set_wire_rc -clock -layers $clock_layers
  }
  estimate_parasitics -placement -spef_file $::env(TRACE_OUT).spef
  puts "parasitics: placement estimate, clock wires as $clock_layers"
} elseif {$::env(TRACE_PARASITICS) eq "global_routing"} {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing -spef_file $::env(TRACE_OUT).spef
  puts "parasitics: global routing's guides"
} else {
  foreach {corner kit} {slow SS fast FF} {
    read_spef -corner $corner $::env(TRACE_PARASITICS)/$kit.spef
  }
  puts "parasitics: $::env(TRACE_PARASITICS)/SS.spef (slow), FF.spef (fast)"
}

# late rising arrival of clk at a pin, with the SDC's derates, as the flow's balancing reads it
proc arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner || $clock ne "clk"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# routed length on each layer, or the pins' bounding box where the net has no wire
proc net_length {net} {
  upvar dbu dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [format "hpwl:%.1f" [expr {([$box dx] + [$box dy]) / double($dbu)}]]
  }
  array set length {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        if {![info exists length($layer)]} { set length($layer) 0.0 }
        set length($layer) [expr {$length($layer) + $step}]
      }
      set last [lrange $point 0 1]
    }
  }
  set parts {}
  foreach layer [lsort [array names length]] {
    if {$length($layer) > 0.05} { lappend parts [format "%s:%.1f" $layer $length($layer)] }
  }
  return [join $parts ","]
}

# registers' mean, without the memories
set registers {}
set slow_times {}
set memories {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [sta::get_full_name $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend memories $name } else { lappend registers $name }
}
sta::worst_slack_cmd max
foreach corner {slow fast} {
  set sum 0.0
  set count 0
  foreach pin $registers {
    set time [arrival $pin $corner]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
    if {$corner eq "slow"} { lappend slow_times [list $pin $time] }
  }
  if {!$count} { stop "no register clock pin has an arrival at $corner" }
  set mean($corner) [expr {$sum / $count}]
  puts [format "registers: %s %d clock pins, mean %.1f ps" $corner $count $mean($corner)]
}

# late registers: later than the earliest register by more than TRACE_LATE ps at slow
set late_limit [expr {[info exists ::env(TRACE_LATE)] ? $::env(TRACE_LATE) : 65.0}]
set slow_times [lsort -real -index 1 $slow_times]
set earliest [lindex $slow_times 0 1]
set late {}
foreach entry $slow_times {
  if {[lindex $entry 1] > $earliest + $late_limit} { lappend late [lindex $entry 0] }
}
puts [format "registers: earliest %.1f ps at slow (%s), %d later than %.1f ps" $earliest [lindex $slow_times 0 0] \
  [llength $late] [expr {$earliest + $late_limit}]]

# stages from the clk port to each memory clock pin, each register tap and each late register
set starts [concat $memories $late]
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_[a-z]+_buf$} [$inst getName]]} { lappend starts "[$inst getName]/A" }
}
set seen {}
foreach start $starts {
  set offset {}
  foreach corner {slow fast} {
    lappend offset [format "%+.1f" [expr {[arrival $start $corner] - $mean($corner)}]]
  }
  puts "path: $start after the registers' mean (slow fast): $offset"
  set iterm [sta::sta_to_db_pin [sta::find_pin $start]]
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { stop "$start: [$iterm getName] is not connected" }
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength [$net getBTerms]]} {
      set chain [linsert $chain 0 [list $net "" $load]]
      break
    }
    set source [driver $net]
    if {$source eq ""} { stop "$start: [$net getName] has no driver" }
    set inst [$source getInst]
    set chain [linsert $chain 0 [list $net $source $load]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { stop "$start: [$inst getName] is no buffer or clock gate" }
    set iterm $input
  }
  foreach stage $chain {
    lassign $stage net source load
    if {$source eq ""} {
      set cell "port"
      set in_pin ""
      set out_pin ""
    } else {
      set inst [$source getInst]
      set cell [[$inst getMaster] getName]
      set input [$inst findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
      set in_pin "[$inst getName]/[[$input getMTerm] getName]"
      set out_pin "[$inst getName]/[[$source getMTerm] getName]"
    }
    set times {}
    foreach corner {slow fast} {
      if {$in_pin eq ""} {
        set cell_delay 0.0
        set out_time 0.0
      } else {
        set out_time [arrival $out_pin $corner]
        set cell_delay [expr {$out_time - [arrival $in_pin $corner]}]
      }
      set load_time [arrival $load $corner]
      lappend times [format "%.1f %.1f %.1f" $cell_delay [expr {$load_time - $out_time}] $load_time]
    }
    set name [$net getName]
    set first [expr {[lsearch -exact $seen $name] < 0}]
    if {$first} { lappend seen $name }
    lassign [lindex $times 0] slow_cell slow_wire slow_load
    lassign [lindex $times 1] fast_cell fast_wire fast_load
    puts [format "stage: %s | %s | %s | fanout %d | %s | slow cell %s wire %s at %s | fast cell %s wire %s at %s" \
      $name $cell $load [expr {[llength [$net getITerms]] - 1}] [net_length $net] \
      $slow_cell $slow_wire $slow_load $fast_cell $fast_wire $fast_load]
  }
}
