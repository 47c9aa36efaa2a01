# clock wires on M5 and M6
# The estimate gives the layers that global routing keeps the non-leaf clock nets on
# (flow/grt_pre.tcl): M5 for vertical and M6 for horizontal wires. The platform's own clock
# estimate assumes 51 ohm/um. Leaf nets take the signal estimate and the signal layers.
set_wire_rc -clock -layers {M5 M6}

# each memory's own clock gate at full drive
# A bank's clock pin is 25 fF, which ICGx1 drives at about 160 ps of transition at TT against
# the 60 ps that sign-off allows at a clock pin; ICGx8DC drives it at about 32 ps. The gate is
# the only driver of that net. LVT, like every other clock cell.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if {$strong eq "NULL"} {
  utl::error FLW 951 "ICGx8DC_ASAP7_75t_L is not in the libraries"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  foreach iterm [[$pin getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      if {![$gate swapMaster $strong]} {
        utl::error FLW 952 "[$gate getName] could not take $strong"
      }
      utl::info FLW 953 "[$gate getName] driving [$inst getName]/clk is now ICGx8DC"
    }
  }
}

# trunk, taps and the tree builder's net list
source [file join [file dirname [info script]] clock_tree.tcl]
