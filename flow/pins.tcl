# Every signal pin goes where flow/pin_plan.toml puts it, and the pin placer is left none to move.
set project [file dirname [file dirname [file normalize [info script]]]]
set commands $::env(RESULTS_DIR)/pin_plan.tcl
exec python3 $project/scripts/pin_plan.py tcl $project/flow/pin_plan.toml --output $commands >@ stdout
source $commands

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 930 "[llength $unplaced] pins missing from the pin plan: [lrange $unplaced 0 9]"
}
