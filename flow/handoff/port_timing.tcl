# table axes of the models (ps and fF)
# The transitions span what the specification's BUFx4 port driver gives through a top's wire, and
# the loads span the specification's 3 to 10 fF port loads and a top's wire beyond them.
set ::handoff_transitions {5 30 70 150}
set ::handoff_loads {1 5 15 40}

# comparison points: both ends of each axis and a point between the second and third entries
set ::handoff_points {low {5 1} middle {50 10} high {150 40}}

set ::handoff_test_ports {test_mode scan_en scan_in* scan_out*}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

# Inputs held by case analysis carry no arc, and the shift set keeps the test ports only.
proc timed_ports {direction set} {
  set clocks [clock_ports]
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    if {$direction eq "input" && [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {$set eq "shift"} {
      set test 0
      foreach pattern $::handoff_test_ports { if {[string match $pattern $name]} { set test 1 } }
      if {!$test} continue
    }
    lappend ports $port
  }
  return $ports
}

# input and output pairs joined by combinational logic, from the netlist's structure
proc combinational_pairs {inputs outputs} {
  set names [lmap port $inputs { get_full_name $port }]
  set pairs {}
  foreach output $outputs {
    foreach start [get_fanin -to $output -startpoints_only] {
      set name [get_full_name $start]
      if {$name in $names} { dict lappend pairs $name [get_full_name $output] }
    }
  }
  return $pairs
}

proc period {clock} { return [get_property [get_clocks $clock] period] }

# The timer keeps each net's reduced parasitics from the first delay calculation on it, and a later
# set_load does not reach them. Where the block's wires are read, the output ports' nets are read
# again after every change of load.
proc apply_load {load outputs} {
  set_load $load $outputs
  if {[info exists ::handoff_output_spef]} { read_spef $::handoff_output_spef }
}

# Each figure counts from the edge at the block's clock pin, without clock uncertainty. Every
# clock is timed alone, and the paths between clocks are false, so that the slack at a port
# belongs to one clock.
proc port_figures {clock_transition data_transition inputs outputs pairs} {
  set clocks [clock_ports]
  set_input_transition $clock_transition [get_ports $clocks]
  set_input_transition $data_transition $inputs
  set rows {}

  # clock to output
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach rf {rise fall} {
        set late [get_property $port slack_max_$rf]
        set early [get_property $port slack_min_$rf]
        if {$late eq "INF" && $early eq "INF"} continue
        if {$late eq "INF" || $early eq "INF"} { error "[get_full_name $port] $rf: a late or an early arrival from $name alone" }
        lappend rows [list clock_to_output [get_full_name $port] $name $rf max [expr {[period $name] - $late}]]
        lappend rows [list clock_to_output [get_full_name $port] $name $rf min $early]
        lappend rows [list output_transition [get_full_name $port] $name $rf max [get_property $port slew_max_$rf]]
        lappend rows [list output_transition [get_full_name $port] $name $rf min [get_property $port slew_min_$rf]]
      }
    }
    unset_output_delay -clock $clock $outputs
  }

  # setup and hold at inputs
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach rf {rise fall} {
        set setup [get_property $port slack_max_$rf]
        set hold [get_property $port slack_min_$rf]
        if {$setup ne "INF"} { lappend rows [list setup [get_full_name $port] $name $rf max [expr {[period $name] - $setup}]] }
        if {$hold ne "INF"} { lappend rows [list hold [get_full_name $port] $name $rf min [expr {-$hold}]] }
      }
    }
    unset_input_delay -clock $clock $inputs
  }

  # input to output
  set clock [lindex [all_clocks] 0]
  dict for {input targets} $pairs {
    set_input_delay 0 -clock $clock [get_ports $input]
    set_output_delay 0 -clock $clock [get_ports $targets]
    foreach from {rise fall} {
      foreach to {rise fall} {
        foreach end [find_timing_paths -${from}_from [get_ports $input] -${to}_to [get_ports $targets] -path_delay min_max \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set side [$end min_max]
          set arrival [expr {[$end data_arrival_time] * 1e12}]
          set port [get_full_name [$end pin]]
          lappend rows [list combinational $port $input:$from $to $side $arrival]
          set slew [get_property [get_ports $port] slew_${side}_$to]
          lappend rows [list combinational_transition $port $input:$from $to $side $slew]
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $input]
    unset_output_delay -clock $clock [get_ports $targets]
  }
  return $rows
}

# the session's clocks on their ports, propagated, and no path between them
proc clock_setup {} {
  foreach clock [all_clocks] { set_propagated_clock $clock }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} { set_false_path -from $launch -to $capture }
    }
  }
}

# figures at the comparison points, one line each
proc write_point_figures {file set} {
  set inputs [timed_ports input $set]
  set outputs [timed_ports output $set]
  set pairs [combinational_pairs $inputs $outputs]
  set channel [open $file w]
  foreach {point values} $::handoff_points {
    lassign $values transition load
    apply_load $load $outputs
    foreach row [port_figures $transition $transition $inputs $outputs $pairs] {
      puts $channel [join [list $point {*}[lrange $row 0 end-1] [format %.4f [lindex $row end]]] \t]
    }
  }
  close $channel
}
