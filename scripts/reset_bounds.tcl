# Times the paths that the derivations of the reset minimum lengths count (specification, section
# Minimum lengths) on a database with its extracted parasitics, at one corner in the functional mode:
# rst_n into the hclk reset synchronizer, hresetn into the core's, and each of the eight event
# toggles into its synchronizer. For each it prints the data arrival and the setup slack against its
# bound. It serves the run records; sign-off's slack check holds the bounds.
#
# Environment: BOUNDS_DB, BOUNDS_SPEF (a SPEF file, or placement for the placement estimate),
# BOUNDS_CORNER (SS, TT or FF), BOUNDS_ROOT (the project's root,
# for the constraints) and BOUNDS_WORK (a folder for the library copies); BOUNDS_REPORT, optional, a
# file that gets each path's full report.

proc stop {message} {
  puts "reset bounds: FAIL $message"
  exit 1
}
foreach name {BOUNDS_DB BOUNDS_SPEF BOUNDS_CORNER BOUNDS_ROOT BOUNDS_WORK} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set corner $::env(BOUNDS_CORNER)
if {[lsearch {SS TT FF} $corner] < 0} { stop "corner $corner is none of SS, TT and FF" }
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries of the corner, with the ICG cells' fall arc condition removed from copies of the
# sequential ones as sign-off times them (as in scripts/port_slack.tcl)
set views $::env(BOUNDS_WORK)
file mkdir $views
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {[string match *_SEQ_* $file]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set gates [regexp -all {\n\s*cell \(ICG} $text]
      set cleared [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
      if {$gates == 0 || $cleared != $gates} { stop "[file tail $file]: $cleared ICG arc conditions cleared in $gates ICG cells" }
      set file $views/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $file
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram_32x46.lib
read_db $::env(BOUNDS_DB)
if {$::env(BOUNDS_SPEF) ne "placement"} {
  read_spef $::env(BOUNDS_SPEF)
}

set ::clock_tree_built 1
set here [pwd]
cd $::env(BOUNDS_ROOT)
source constraints/func.sdc
cd $here
set_propagated_clock [all_clocks]
if {$::env(BOUNDS_SPEF) eq "placement"} {
  estimate_parasitics -placement
}

# name, bound in ps, startpoints, endpoint cells
proc sync_cells {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { stop "[llength $cells] cells match $pattern" }
  return $cells
}
set groups [list \
  "rst_n into the hclk reset synchronizer" 500 [get_ports rst_n] \
    [sync_cells {u_control_registers.u_ahb_core_reset.stage1$*}] \
  "hresetn into the core's reset synchronizer" 3000 [get_ports hresetn] \
    [sync_cells {u_control_registers.u_core_ahb_reset.stage1$*}]]
foreach {pair source} {u_done.u_request clk u_bist_done.u_request clk u_start.u_acknowledge clk
                       u_bist_start.u_acknowledge clk u_start.u_request hclk u_bist_start.u_request hclk
                       u_done.u_acknowledge hclk u_bist_done.u_acknowledge hclk} {
  lappend groups "$pair toggle" 500 [all_registers -clock $source] \
    [sync_cells "u_control_registers.$pair.u_sync.stage1\$*"]
}

set failed 0
foreach {name bound from to} $groups {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "reset bounds: FAIL $name: no constrained path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # a later timing command frees the path ends, so their properties are read first
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay max -format full -digits 1
  set report [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]} {
    puts "reset bounds: FAIL $name: no data arrival in the report"
    incr failed
    continue
  }
  # the clock network delays of the launch and the capture, none where the bound ignores them
  set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report]
  set launch [expr {[llength $latencies] >= 2 ? [format "%.1f" [lindex $latencies 1]] : "-"}]
  set capture [expr {[llength $latencies] >= 4 ? [format "%.1f" [lindex $latencies 3]] : "-"}]
  puts [format "reset bounds: %-44s bound %6.1f ps  arrival %6.1f ps  slack %6.1f ps  clock latency %s / %s ps  %s -> %s" \
    $name $bound $arrival $slack $launch $capture $start $end]
  if {[info exists ::env(BOUNDS_REPORT)]} {
    set channel [open $::env(BOUNDS_REPORT) a]
    puts $channel "# $name\n$report"
    close $channel
  }
}
if {$failed > 0} {
  puts "reset bounds: FAIL $failed of [expr {[llength $groups] / 4}] paths not timed"
  exit 1
}
puts "reset bounds: $corner, [expr {[llength $groups] / 4}] paths timed"
