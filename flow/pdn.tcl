# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rails, M5 and M6 join them to the mesh and cross the banks' M4 supply
# pins, and M7 to M9 carry the mesh under the bumps. M8 and M9 carry no signals, so their straps
# stand at an 8 um pitch: at 25 um, full-1's drop at sign-off was 4.35%, most of it in spreading
# from each bump over the thin M9, and the same layout with this grid read 1.8%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8 -offset 4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8 -offset 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6
# pdngen's default via arrays here break the deck's cut spacing, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# The banks and the stack have their supply pins on M4, which the core grid's M5 straps cross.
# The stack is 6 um wide, so the core grid's 5.4 um pitch crosses it with one strap of each net:
# its own grid adds M5 straps at a 1.08 um pitch, joined to the core grid's M6.
set banks {}
set stacks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "fakeram_32x46"} {
    lappend stacks $master
  } else {
    lappend banks $master
  }
}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [lsort -unique $banks] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name stack -voltage_domains CORE -macro -cells [lsort -unique $stacks] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid stack -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid stack -layers {M4 M5}
add_pdn_connect -grid stack -layers {M5 M6}
