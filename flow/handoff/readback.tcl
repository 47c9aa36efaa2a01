set out $::env(HANDOFF_OUT)
set work $out/work

read_lef $::env(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef
read_lef $out/strsort.lef
read_liberty $out/strsort_$::env(HANDOFF_CORNER)_max.lib
read_verilog $work/top.v
link_design handoff_top

set failures {}
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}

# the block as a macro
set master [[ord::get_db] findMaster strsort]
expect {$master ne "NULL"} "no master strsort"
set instance [[ord::get_db_block] findInst u_strsort]
expect {$instance ne "NULL" && [$instance getMaster] eq $master} "u_strsort is not an instance of the abstract"
puts "master [$master getName] type [$master getType] size [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um"
expect {[$master getType] eq "BLOCK"} "strsort is not a block"

# pins, each with its Liberty port
set cell [get_lib_cells strsort]
set signal_count 0
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
  }
  if {$use in {POWER GROUND}} {
    puts "pin [$mterm getName] $use [$mterm getIoType] shapes $layers"
    expect {[dict exists $layers M8] && [dict exists $layers M9] && [dict size $layers] == 2} \
      "[$mterm getName] is not on M8 and M9"
    continue
  }
  incr signal_count
  dict incr pin_layers [dict keys $layers]
  set port [$cell find_liberty_port [$mterm getName]]
  expect {$port ne "NULL"} "pin [$mterm getName] has no Liberty port"
}
set expected 0
set file [open $work/ports.txt]
foreach line [split [string trim [read $file]] \n] {
  if {[lindex $line 2] eq "SIGNAL"} { incr expected }
}
close $file
puts "signal pins $signal_count of $expected, by layer $pin_layers"
expect {$signal_count == $expected} "$signal_count signal pins, the block has $expected ports"
foreach net {VDD VSS} {
  expect {[$master findMTerm $net] ne "NULL"} "no $net pin"
}

# obstructions
set obstructions {}
foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
puts "obstructions by layer $obstructions"
expect {[lsort [dict keys $obstructions]] eq {M1 M2 M3 M4 M5 M6 M7}} "obstructions on [dict keys $obstructions], not M1 to M7"

# connections of the instance
set connected 0
foreach iterm [$instance getITerms] { if {[$iterm getNet] ne "NULL"} { incr connected } }
puts "u_strsort connected pins $connected"
expect {$connected == $expected} "u_strsort has $connected connected pins"
puts "liberty cell [get_full_name $cell] of [get_name [get_property $cell library]]"

if {[llength $failures]} { error "readback: [join $failures {; }]" }
puts "readback: pass"
