# the memories' hold margin off again
# flow/grt_pre.tcl gave the nine memories' clock pins more hold uncertainty for this stage's
# repair. It is taken off here, before the stage writes its database and SDC, and the step checks
# that the bank input's hold slack moves back by the same figure.
set step [memory_hold_step [list unset_clock_uncertainty -hold $::memory_clock_pins]]
if {abs($step + $::memory_hold_extra) > 0.01} {
  utl::error FLW 933 [format "taking the memory hold margin off moved the bank input's hold by %.3f ps, not -%.1f" $step $::memory_hold_extra]
}
