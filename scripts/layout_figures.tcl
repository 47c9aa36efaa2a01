proc stop {message} {
  puts "layout_figures: FAIL $message"
  exit 1
}

if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} { stop "LAYOUT_DB names no database" }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$die_width <= 0 || $die_height <= 0 || $core_area <= 0} { stop "the database has no die or core area" }

# cells by kind and threshold voltage
# Fill and decap have no function and count for neither the area nor the shares. Taps count
# for the utilization alone, as they do in the placement check.
array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set area(macros) [expr {$area(macros) + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set area(taps) [expr {$area(taps) + $size}]
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    set area(cells) [expr {$area(cells) + $size}]
    incr count([dict get {L LVT R RVT SL SLVT} $flavor])
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} { stop "cells of no known threshold voltage: [lsort -unique $unknown]" }
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {!$cells} { stop "the database has no standard cells" }

puts [format "%-22s %10.3f um" "die width" $die_width]
puts [format "%-22s %10.3f um" "die height" $die_height]
puts [format "%-22s %10.3f" "width over height" [expr {$die_width / $die_height}]]
puts [format "%-22s %10.1f um2" "core area" $core_area]
puts [format "%-22s %10.1f um2" "standard-cell area" $area(cells)]
puts [format "%-22s %10.1f um2" "tap area" $area(taps)]
puts [format "%-22s %10.1f um2" "macro area" $area(macros)]
puts [format "%-22s %10.1f %%" "core utilization" \
        [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
puts [format "%-22s %10d" "standard cells" $cells]
foreach flavor {LVT RVT SLVT} {
  puts [format "%-22s %10d %6.1f %%" "$flavor cells" $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}

# targets of the specification
set slvt_share [expr {100.0 * $count(SLVT) / $cells}]
set ratio [expr {$die_width / $die_height}]
set failed 0
if {$slvt_share > 28.0} {
  puts [format "layout_figures: FAIL SLVT share %.1f %% above 28 %%" $slvt_share]
  incr failed
} else {
  puts [format "layout_figures: PASS SLVT share %.1f %%, at most 28 %%" $slvt_share]
}
if {abs($ratio / 1.4 - 1) > 0.02} {
  puts [format "layout_figures: FAIL outline %.3f to 1, more than 2 %% from 1.4 to 1" $ratio]
  incr failed
} else {
  puts [format "layout_figures: PASS outline %.3f to 1, within 2 %% of 1.4 to 1" $ratio]
}
if {$failed} {
  exit 1
}
