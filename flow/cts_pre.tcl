# clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# each memory's own clock gate at full drive
# A bank's clock pin is 25 fF, which ICGx1 drives at about 160 ps of transition at TT against
# the 60 ps that sign-off allows at a clock pin; ICGx8DC drives it at about 32 ps. The gate is
# the only driver of that net (the tree builder adds no buffer below a gate with one sink).
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
if {$strong eq "NULL"} {
  utl::error FLW 951 "ICGx8DC_ASAP7_75t_R is not in the libraries"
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

# clock gates that drive a tree at four times the drive
# A gate from the RTL is ICGx1, and the tree builder hangs a whole branch on it. In full-2 the
# estimate put such a gate's delay 20 to 27 ps above the extracted one, so that hold repair
# before routing saw a launch clock later than sign-off did (34 scan inputs at -9.5 ps).
set tree_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
if {$tree_gate eq "NULL"} {
  utl::error FLW 954 "ICGx4_ASAP7_75t_R is not in the libraries"
}
set count 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[llength [[$output getNet] getITerms]] <= 2} continue
  if {![$gate swapMaster $tree_gate]} {
    utl::error FLW 955 "[$gate getName] could not take ICGx4_ASAP7_75t_R"
  }
  incr count
}
utl::info FLW 956 "$count clock gates driving a tree are now ICGx4"
