set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports {args} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# west edge above the bank row
# The banks' obstructions cover M1 to M4 along the south edge, so the west pins start above the
# row of macros.
set row_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set lowest [expr {double($row_top) / $micron}]
set highest [expr {double([$die yMax]) / $micron}]
set_io_pin_constraint -region left:$lowest-$highest \
  -pin_names [ports s_ahb_* hclk hresetn irq test_mode scan_en scan_in* scan_out*]

# north edge
set_io_pin_constraint -region top:* -pin_names [ports m_axi_* rst_n]

# core clock at the north centre, where its root is
set layer [[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)]
set width [expr {double([$layer getWidth]) / $micron}]
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $micron}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $centre $highest] \
  -pin_size [list $width [expr {10 * $width}]] -force_to_die_boundary
