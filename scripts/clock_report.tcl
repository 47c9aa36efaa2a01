proc stop {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} { stop "CLOCK_DB names no database" }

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

read_db $::env(CLOCK_DB)

# parasitics
# CLOCK_ESTIMATE=placement gives the clock tree stage's own estimate: the platform's layer RC with
# clock wires on the layers of CLOCK_LAYERS (M5 and M6 by default)
if {[info exists ::env(CLOCK_ESTIMATE)]} {
  if {$::env(CLOCK_ESTIMATE) ne "placement"} { stop "CLOCK_ESTIMATE is $::env(CLOCK_ESTIMATE), not placement" }
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : {M5 M6}}]
  if {[llength $clock_layers] == 1} {
    set_wire_rc -clock -layer $clock_layers
  } else {
    set_wire_rc -clock -layers $clock_layers
  }
  estimate_parasitics -placement
  puts "parasitics placement estimate, clock wires as $clock_layers"
} elseif {[info exists ::env(CLOCK_SPEF)]} {
  set fast_spef $::env(CLOCK_SPEF)
  if {[info exists ::env(CLOCK_SPEF_FAST)]} { set fast_spef $::env(CLOCK_SPEF_FAST) }
  read_spef -corner slow $::env(CLOCK_SPEF)
  read_spef -corner fast $fast_spef
  puts "parasitics $::env(CLOCK_SPEF) (slow) $fast_spef (fast)"
} else {
  puts "parasitics none: wires count as ideal"
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The figures are the tree's own delays, so the SDC's derates for variation are taken out.
unset_timing_derate

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { stop "[get_name $clock] is not propagated after the SDC" }
}

# clock sources of each net
# A sink's branch is found by walking its clock net back through buffers, inverters and clock
# gates to a port. The first gate below the port names the branch by its output net, and the
# eight bank gates are taken together as one branch.
set merged {{bank gates} u_record_buffer.bank_*}
set block [ord::get_db_block]
array set branch_of {}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc trace {net} {
  global branch_of
  set name [$net getName]
  if {[info exists branch_of($name)]} { return $branch_of($name) }
  set branch_of($name) {}
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set result [list [[lindex $ports 0] getName] ""]
  } else {
    set source [driver $net]
    if {$source eq ""} { return {} }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set upstream [$inst findITerm A]
    } else {
      return {}
    }
    if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} { return {} }
    set result [trace [$upstream getNet]]
    if {[llength $result] && [lindex $result 1] eq "" && [string match ICG* $master]} {
      set label $name
      foreach {group pattern} $::merged {
        if {[string match $pattern $name]} { set label $group }
      }
      set result [list [lindex $result 0] $label]
    }
  }
  set branch_of($name) $result
  return $result
}

# sinks: register clock pins and the macros' clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  dict set sinks [get_full_name $pin] [list $pin $iterm]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} { stop "macro [$inst getName] has no clk pin" }
  set pin [get_pins -quiet [$inst getName]/clk]
  if {$pin eq ""} { stop "macro [$inst getName] has no clk pin in the timing graph" }
  dict set sinks [get_full_name $pin] [list $pin $iterm]
}

# latency of each sink at each corner: the late arrival of the edge that the sink sees rising
sta::worst_slack_cmd max
array set latency {}
array set members {}
set untimed 0
set untraced 0
dict for {name sink} $sinks {
  lassign $sink pin iterm
  if {[$iterm getNet] eq "NULL"} { stop "$name is not connected" }
  set source [trace [$iterm getNet]]
  if {![llength $source]} {
    incr untraced
    continue
  }
  lassign $source port label
  set groups [list $port]
  if {$label eq ""} { lappend groups "$port ungated" } else { lappend groups $label }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> corner clock mark]} continue
    set edge [expr {$mark eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0 * 1e-12}]
    set time [expr {([$path arrival] - $edge) * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
  }
  $paths finish
  if {![dict exists $found slow] || ![dict exists $found fast]} {
    incr untimed
    continue
  }
  foreach group $groups {
    lappend members($group) $pin
    foreach corner {slow fast} { lappend latency($group,$corner) [dict get $found $corner] }
  }
}
if {$untraced} { stop "$untraced sinks have a clock net that leads to no clock port" }
if {$untimed} { stop "$untimed sinks have no clock arrival at one of the corners" }

# table
set domains {clk hclk {clk ungated} clk_datapath clk_fetch clk_memory clk_bist clk_loader {bank gates}}
foreach group $domains {
  if {![info exists members($group)]} { stop "no sinks found for $group" }
}
foreach group [lsort [array names members]] {
  if {$group ni $domains} { lappend domains $group }
}
puts [format "%-6s %-26s %6s %9s %9s %9s %9s" corner domain sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach corner {slow fast} {
  foreach group $domains {
    set values $latency($group,$corner)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-6s %-26s %6d %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $values] $low $high $mean \
            [expr {$high - $low}]]
  }
}
