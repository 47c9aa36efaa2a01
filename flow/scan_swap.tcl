# Every flop becomes its scan twin. swapMaster refuses a master with more pins, so each flop is
# rebuilt as an SDFH (SDFL for a falling edge) on the same nets and given back its name. The
# scan inputs stay open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      utl::error FLW 901 "no scan twin for $master ([$inst getName])"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "SDF${edge}x${drive}_ASAP7_75t_$vt is not in the libraries"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}.scan_twin"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 903 "$swapped flops swapped for scan flops"

# The register lists in the constraints lost the rebuilt flops, so the constraints are read
# again, and find the scan flops by the names they took over.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
