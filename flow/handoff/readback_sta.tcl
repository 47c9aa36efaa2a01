set corner $::env(HANDOFF_CORNER)
set set $::env(HANDOFF_SET)
set models $::env(HANDOFF_MODELS)
set work $::env(HANDOFF_OUT)/work
source [file dirname [info script]]/port_timing.tcl

# the late and the early view, as a top reads them
set prefix [expr {$set eq "func" ? "strsort" : "strsort_shift"}]
read_liberty -max $models/${prefix}_${corner}_max.lib
read_liberty -min $models/${prefix}_${corner}_min.lib
read_verilog $work/top.v
link_design handoff_top

# clocks as in the flat session, propagated to the block's pins
# The top's ports reach the block's pins without wire, so that the pins see the points' transitions
# and loads.
set file [open $work/characterization_${set}_$corner.tsv]
foreach line [split [read $file] \n] {
  lassign [split $line \t] kind name port period
  if {$kind eq "clock"} { create_clock -name $name -period $period [get_ports $port] }
}
close $file
clock_setup

write_point_figures $work/model_${set}_$corner.tsv $set
