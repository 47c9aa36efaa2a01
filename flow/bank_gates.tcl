# each memory's own clock gate beside its clock pin
# The tree builder leaves a gate with one sink unbuffered, so a gate placed far from its memory
# drives the clock pin through a long wire. The gate is moved next to the pin, and the
# legalization that follows finds it a site.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set offset [expr {3 * $micron}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} continue
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 941 "[$gate getName] moved beside [$inst getName]/clk"
}
