proc stop {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

if {![info exists ::env(SLEW_DB)] || ![file exists $::env(SLEW_DB)]} { stop "SLEW_DB names no database" }
set corner [setting SLEW_CORNER TT]
if {$corner ni {TT SS FF}} { stop "SLEW_CORNER is $corner, not TT, SS or FF" }
set limit [setting SLEW_LIMIT 55]
if {![string is double -strict $limit] || $limit <= 0} { stop "SLEW_LIMIT is $limit, not a slew in ps" }
set listed [setting SLEW_LIST 10]
if {![string is integer -strict $listed] || $listed < 1} { stop "SLEW_LIST is $listed, not a count" }
set estimate [expr {[setting SLEW_ESTIMATE 0] eq "1"}]
if {!$estimate && ![info exists ::env(SLEW_SPEF)]} {
  stop "give SLEW_SPEF, or SLEW_ESTIMATE=1 for a database without extracted parasitics"
}
if {!$estimate && ![file exists $::env(SLEW_SPEF)]} { stop "$::env(SLEW_SPEF) does not exist" }
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]
if {![file exists $sdc]} { stop "$sdc does not exist" }

# libraries of one corner, every threshold voltage
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x128 fakeram_32x46} {
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  if {![file exists $library]} { stop "$library does not exist" }
  if {[catch {read_liberty $library} error]} { stop "$library: $error" }
}

if {[catch {read_db $::env(SLEW_DB)} error]} { stop "$::env(SLEW_DB): $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(SLEW_DB) holds no block" }

if {!$estimate} {
  if {[catch {read_spef $::env(SLEW_SPEF)} error]} { stop "$::env(SLEW_SPEF): $error" }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} { stop "$sdc: $error" }
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { stop "[get_name $clock] is not propagated after the SDC" }
}

# placement estimates as the clock tree stage makes them
# The platform's wire values first, then clock wires on M5 as flow/cts_pre.tcl sets them. The
# estimate comes after the SDC, because only nets of a defined clock take the clock values.
if {$estimate} {
  if {![file exists $flow_home/platforms/asap7/setRC.tcl]} { stop "$flow_home/platforms/asap7/setRC.tcl does not exist" }
  source $flow_home/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
} else {
  set parasitics $::env(SLEW_SPEF)
}

# register clock pins
# The pins are those of all_registers -clock_pins without the macros' clock pins, which is the
# list that sign-off's clock-pin slew counts. The ASAP7 clock gates are not in it.
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set net_load {}
set rows {}
set macros 0
set unslewed 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macros
    continue
  }
  set name [get_full_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { stop "$name is not connected" }
  set net_name [$net getName]

  if {![info exists net_load($net_name)]} {
    set driver ""
    set driver_inst ""
    set cell ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_pin [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
        if {$driver_pin eq "NULL" || $driver_pin eq ""} { stop "the driver of $net_name is not in the timing graph" }
        set driver [get_full_name $driver_pin]
        set cell [[[$other getInst] getMaster] getName]
        set driver_slew [get_property $driver_pin slew_max]
        set driver_inst [$other getInst]
        lassign [$driver_inst getLocation] driver_x driver_y
      }
    }
    foreach port [$net getBTerms] {
      set driver [$port getName]
      set cell port
      set driver_slew [get_property [get_ports $driver] slew_max]
    }
    if {$driver eq ""} { stop "$net_name drives $name and has no driver" }
    set sta_net [get_nets -of_objects $pin]
    if {[llength $sta_net] != 1} { stop "$name has no net in the timing graph" }
    set wire [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    if {$wire <= 0.0} { stop "$net_name has no wire capacitance: its parasitics are missing" }
    set reach 0.0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] || $driver_inst eq ""} continue
      lassign [[$other getInst] getLocation] x y
      set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}]
    }
    set net_load($net_name) [list $driver $cell $driver_slew [expr {[llength [$net getITerms]] - 1}] \
                               [expr {[$sta_net pin_capacitance $scene max] * 1e15}] $wire $reach]
  }

  set vertex [lindex [$pin vertices] 0]
  set rise [expr {[$vertex slew rise max] * 1e12}]
  set fall [expr {[$vertex slew fall max] * 1e12}]
  if {$rise <= 0.0 || $fall <= 0.0} {
    incr unslewed
    continue
  }
  lappend rows [list $name [expr {max($rise, $fall)}] $rise $fall $net_name]
}
if {![llength $rows]} { stop "no register clock pins found" }
if {$unslewed} { stop "$unslewed register clock pins have no slew" }
set rows [lsort -real -decreasing -index 1 $rows]

# every pin to a file for comparison
if {[info exists ::env(SLEW_TABLE)]} {
  set table [open $::env(SLEW_TABLE) w]
  puts $table [join {pin slew_ps rise_ps fall_ps net driver cell driver_ps loads pin_ff wire_ff reach_um} \t]
  foreach row $rows {
    lassign $row name slew rise fall net_name
    lassign $net_load($net_name) driver cell driver_slew loads pin_load wire reach
    puts $table [join [list $name [format %.3f $slew] [format %.3f $rise] [format %.3f $fall] $net_name $driver $cell \
                         [format %.3f $driver_slew] $loads [format %.3f $pin_load] [format %.3f $wire] [format %.1f $reach]] \t]
  }
  close $table
}

# worst pins
puts "corner $corner, parasitics $parasitics, database $::env(SLEW_DB)"
puts "[llength $rows] register clock pins ($macros macro clock pins left out), max transition, rise and fall"
puts [format "%-56s %7s %7s %7s  %-52s %-22s %7s %5s %7s %7s %6s" pin "ps" "rise" "fall" driver cell \
        "drv ps" loads "pin fF" "wire fF" "um"]
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
  lassign $row name slew rise fall net_name
  lassign $net_load($net_name) driver cell driver_slew loads pin_load wire reach
  puts [format "%-56s %7.2f %7.2f %7.2f  %-52s %-22s %7.2f %5d %7.2f %7.2f %6.1f" $name $slew $rise $fall $driver $cell \
          $driver_slew $loads $pin_load $wire $reach]
}

# limit
set over 0
foreach row $rows {
  if {[lindex $row 1] > $limit} { incr over }
}
lassign [lindex $rows 0] worst_name worst_slew
set summary [format "%d of %d register clock pins over %.1f ps at %s, worst %.2f ps at %s" $over [llength $rows] \
               $limit $corner $worst_slew $worst_name]
if {$over} { stop $summary }
puts "clock_slew: PASS $summary"
