set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The macro inside a wrapper keeps the wrapper's name as one level of its flattened name.
proc bank {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && $name in [split [$inst getName] .]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "[llength $found] macros found for $name"
  }
  return [lindex $found 0]
}

proc snap {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# channel width
# Every signal pin of a bank leaves its pin edge on M4 and turns onto a vertical track of M5 or
# M7 in the channel beside it, so the channel holds one such track for each pin.
set bank_a0 [bank bank_a0]
set pins 0
foreach term [[$bank_a0 getMaster] getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
set tracks_per_micron 0.0
foreach layer {M5 M7} {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $micron}]
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / $pitch}]
}
set channel [snap [expr {$pins / $tracks_per_micron * $micron}] $site_width]
utl::info FLW 912 "[format %.2f [expr {double($channel) / $micron}]] um channels for $pins pins a bank"

# bank row along the south edge
# Buffer A fills the west half in MY and buffer B the east half in R0, so that each bank's pin
# edge faces the centre and the channel on that side.
set bank_width [[$bank_a0 getMaster] getWidth]
set x [$core xMin]
foreach name {bank_a0 bank_a1 bank_a2 bank_a3} {
  set inst [bank $name]
  set x [expr {[snap [expr {$x - [$core xMin]}] $site_width] + [$core xMin]}]
  $inst setOrient MY
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $bank_width + $channel}]
}
set x [$core xMax]
foreach name {bank_b3 bank_b2 bank_b1 bank_b0} {
  set inst [bank $name]
  set x [expr {(($x - $bank_width - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  $inst setOrient R0
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x - $channel}]
}

# descriptor stack at the centre of the south edge, below the sequencer
set stack [bank stack]
set stack_width [[$stack getMaster] getWidth]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set x [expr {(($centre - $stack_width / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
$stack setOrient R0
$stack setLocation $x [$core yMin]
$stack setPlacementStatus FIRM

# routing channels
# Hard placement blockages keep cells out of the gap between neighbouring banks, from the core
# edge to the top of the banks' row halo, so that the pin escapes find their tracks free. In
# full-2 the blockage stopped at the banks' top edge, and the row pieces left in the gap below the
# halo's top edge got no VDD via (their only VDD strap overlapped them by 12 nm).
set micron [$block getDbUnitsPerMicron]
set top [expr {[$core yMin] + [[$bank_a0 getMaster] getHeight] + round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
foreach {west east} {bank_a0 bank_a1 bank_a1 bank_a2 bank_a2 bank_a3 bank_b0 bank_b1 bank_b1 bank_b2 bank_b2 bank_b3} {
  set left [[[bank $west] getBBox] xMax]
  set right [[[bank $east] getBBox] xMin]
  odb::dbBlockage_create $block $left [$core yMin] $right $top
}

# rows
# The rows are cut around the macros here, and the pieces left inside a channel removed, so
# that the tap step puts no endcap or tap into a channel.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set gap [$blockage getBBox]
    if {[$box xMin] < [$gap xMax] && [$box xMax] > [$gap xMin]
        && [$box yMin] < [$gap yMax] && [$box yMax] > [$gap yMin]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
