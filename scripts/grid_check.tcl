proc stop {message} {
  puts "grid_check: FAIL $message"
  exit 1
}

if {![info exists ::env(GRID_DB)] || ![file exists $::env(GRID_DB)]} { stop "GRID_DB names no database" }
read_db $::env(GRID_DB)

# every shape and every instance's supply pin reached from the grid, on both rails
set failed {}
foreach net {VDD VSS} {
  if {[[ord::get_db_block] findNet $net] eq "NULL"} { stop "the design has no net $net" }
  if {[catch {check_power_grid -net $net} result] || $result != 1} {
    lappend failed $net
  }
}
if {[llength $failed]} { stop "unconnected shapes or supply pins on [join $failed {, }]" }
puts "grid_check: PASS VDD and VSS connected"
