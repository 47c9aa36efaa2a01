set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $out/work
set here [file dirname [info script]]
source $here/libraries.tcl
source $here/port_timing.tcl

# libraries, netlist and wires
read_corner_libraries $corner
read_verilog $out/strsort.v
link_design strsort
read_spef $out/strsort_$corner.spef
set ::handoff_output_spef $work/outputs_$corner.spef
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  return [string trim [sta::redirect_string_end]]
}
set annotated [annotation]

# The functional SDC is sourced as sign-off sources it, for its clocks, derates and case analysis.
# Port budgets, driving cells, loads, uncertainties and path exceptions are held back, since the
# models count from the block's pins, the tables take the place of the driver and the load, and
# the top sets its own uncertainty and exceptions.
set held {set_driving_cell set_input_delay set_output_delay set_load set_clock_uncertainty
  set_false_path set_multicycle_path set_max_delay set_min_delay}
set held_count 0
foreach command $held {
  rename ::$command ::handoff_$command
  proc ::$command {args} { incr ::held_count }
}
source_mode_sdc func $corner $::env(HANDOFF_ROLE)
foreach command $held {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
puts "timing_model: held back $held_count SDC commands"

# The shift set is written in this session with the test controls left free. The shift SDC
# differs from the functional one in its clock periods and the controls' case analysis, which do
# not enter figures taken at the pins, so its derates must be the functional SDC's.
set derates {}
foreach mode {func shift} {
  set file [open $::env(HANDOFF_ROOT)/constraints/$mode.sdc]
  dict set derates $mode [lsearch -all -inline [split [read $file] \n] set_timing_derate*]
  close $file
}
if {[dict get $derates func] ne [dict get $derates shift] || ![llength [dict get $derates func]]} {
  error "timing_model: the functional and shift SDCs set different derates"
}

clock_setup
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# earliest and latest insertion to the register clock pins, by clock and edge
proc insertion {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
          if {($mark eq "^") != ($rf eq "rise")} continue
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $rf]) * 1e12}]
          set key [list $clock $rf $side]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# axes, clocks, pin loads and every table point of one set
proc characterize {set file} {
  set inputs [timed_ports input $set]
  set outputs [timed_ports output $set]
  set pairs [combinational_pairs $inputs $outputs]
  set channel [open $file w]
  puts $channel [join [list axis transition {*}$::handoff_transitions] \t]
  puts $channel [join [list axis load {*}$::handoff_loads] \t]
  foreach clock [all_clocks] {
    puts $channel [join [list clock [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]] \t]
  }
  foreach port [get_ports *] {
    set load [expr {[[get_nets [get_full_name $port]] capacitance [sta::cmd_scene] max] * 1e15}]
    puts $channel [join [list pin [get_full_name $port] [get_property $port direction] [format %.4f $load]] \t]
  }

  # The data transition and the load step together along their axes, as no arc depends on both
  # but the input to output arcs, which step through every data transition at each load. The
  # clock transition steps through its axis at each load, up and down in turn, so that each new
  # load starts at the clock transition of the last.
  set count [llength $::handoff_transitions]
  for {set j 0} {$j < $count} {incr j} {
    apply_load [lindex $::handoff_loads $j] $outputs
    for {set step 0} {$step < $count} {incr step} {
      set i [expr {$j % 2 ? $count - 1 - $step : $step}]
      set clock_transition [lindex $::handoff_transitions $i]
      foreach row [port_figures $clock_transition [lindex $::handoff_transitions $j] $inputs $outputs {}] {
        lassign $row kind port related rf side value
        puts $channel [join [list value $kind $port $related $rf $side $i $j [format %.4f $value]] \t]
      }
      if {$j > 0} continue
      dict for {key time} [insertion] {
        lassign $key clock rf side
        puts $channel [join [list value clock_tree [get_full_name [get_property [get_clocks $clock] sources]] - $rf $side $i - [format %.4f $time]] \t]
      }
    }
    if {[dict size $pairs]} {
      set combinational_inputs [get_ports [dict keys $pairs]]
      set combinational_outputs [get_ports [concat {*}[dict values $pairs]]]
      for {set i 0} {$i < $count} {incr i} {
        foreach row [port_figures $clock_transition [lindex $::handoff_transitions $i] $combinational_inputs $combinational_outputs $pairs] {
          lassign $row kind port related rf side value
          if {![string match combinational* $kind]} continue
          puts $channel [join [list value $kind $port $related $rf $side $i $j [format %.4f $value]] \t]
        }
      }
    }
    puts "timing_model: $set set, load [lindex $::handoff_loads $j] fF done at [clock format [clock seconds] -format %T -gmt 1]"
  }
  close $channel
  puts "timing_model: $set set, [llength $inputs] inputs, [llength $outputs] outputs, [dict size $pairs] inputs with paths to outputs"
}

# functional set: the controls held at 0 by the SDC
characterize func $work/characterization_func_$corner.tsv
write_point_figures $work/flat_func_$corner.tsv func

# shift set: the test ports, with test_mode and scan_en free
unset_case_analysis [get_ports {test_mode scan_en}]
characterize shift $work/characterization_shift_$corner.tsv
write_point_figures $work/flat_shift_$corner.tsv shift

# the output nets read again leave every other net's wires in place
if {[annotation] ne $annotated} { error "timing_model: parasitics annotation changed from '$annotated' to '[annotation]'" }
puts "timing_model: parasitics annotation at the end as after reading: [join [split $annotated \n] {; }]"
