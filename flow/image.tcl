read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_SHAPES) w]

proc box {kind rect} {
  upvar out out
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box die [$block getDieArea]
box core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box macro [$inst getBBox]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    box tap [$inst getBBox]
  } elseif {[$master isSequential]} {
    box flop [$inst getBBox]
  } else {
    box cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box blockage [$blockage getBBox]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
    box pin [$pin getBBox]
  }
}
close $out
