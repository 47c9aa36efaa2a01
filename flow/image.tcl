read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_SHAPES) w]

proc box {kind rect args} {
  upvar out out
  puts $out [join [list $kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] {*}$args]]
}

# units by name prefix, the first match wins
# Registers at the top level carry the name of the net that they drive, so they are listed by the
# unit whose output port drives that net.
set prefixes {
  gen_lane lane
  u_write_compactor compactor compactor_write compactor counts_done compactor count_ compactor
  equal_base compactor greater_base compactor replay_ compactor drain_next compactor
  capture_char compactor fin_valid compactor fin_index compactor fin_pointer compactor
  fetch_ar_ready axi pivot_read_char aligner bist_go sequencer bist_invert sequencer
  write_buffer sequencer
  u_sequencer sequencer core_busy sequencer core_done sequencer core_error sequencer
  batch_ sequencer halt sequencer fetch_start sequencer fetch_refetch sequencer
  fetch_base sequencer fetch_count sequencer fetch_depth sequencer fetch_src_buffer sequencer
  root_enable sequencer sweep_rd sequencer align_ sequencer pivot sequencer lane_load sequencer
  class_load sequencer pass_ sequencer group_ sequencer equal_final sequencer capture_ sequencer
  u_refetch_unit fetch fetch_done fetch load_ready fetch fetch_rd_ fetch fetch_wr_ fetch
  fetch_ar_ fetch
  u_pointer_loader loader ptr_ar_ready axi ptr_ar_ loader load_ loader
  u_axi_master axi u_writeback axi write_ axi r_ptr_valid axi r_fetch_valid axi r_id axi
  r_data axi r_last axi r_error axi b_valid axi axi_ axi m_axi_ axi arvalid_q axi awvalid_q axi
  wvalid_q axi fin_ready axi wb_done_count axi
  u_control_registers.u_ahb_slave ahb s_ahb_ ahb
  u_control_registers control u_mbist control irq control core_rst control core_ahb_rst control
  cmd_ control bist_ control stack_bist_ control
  u_read_aligner aligner u_record_buffer aligner aligned_record aligner
}
proc unit_of {name} {
  global prefixes
  set name [string map {\\ ""} $name]
  foreach {prefix unit} $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return $unit
    }
  }
  return ""
}

box die [$block getDieArea]
box core [$block getCoreArea]

# cells named after a unit
# Cells left without a unit (synthesized logic and the flow's buffers) take the unit of their
# nearest named load, found by a breadth-first walk from the named cells back to their drivers.
set unit [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  if {[$master isBlock]} {
    box macro [$inst getBBox] [$inst getName]
  } else {
    lappend cells $inst
  }
  set name [unit_of [$inst getName]]
  if {$name ne ""} {
    dict set unit $inst $name
  }
}

# ports seed the walk from the cells that drive them
foreach term [$block getBTerms] {
  set name [unit_of [$term getName]]
  set net [$term getNet]
  if {$name eq "" || $net eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $unit $driver]} {
      dict set unit $driver $name
    }
  }
}
set queue [dict keys $unit]
set walked [dict create]

for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set name [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $walked $net]} continue
    dict set walked $net 1
    foreach driver_term [$net getITerms] {
      if {![$driver_term isOutputSignal]} continue
      set driver [$driver_term getInst]
      if {![dict exists $unit $driver]} {
        dict set unit $driver $name
        lappend queue $driver
      }
    }
  }
}

foreach inst $cells {
  set name other
  if {[dict exists $unit $inst]} {
    set name [dict get $unit $inst]
  }
  box cell [$inst getBBox] $name
}

foreach blockage [$block getBlockages] {
  box blockage [$blockage getBBox]
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [unit_of [$term getName]]
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
    box pin [$pin getBBox] [$term getName] [expr {$name eq "" ? "none" : $name}]
  }
}

# clk trunk
# The walk follows buffers and inverters from the clk port and keeps the branches that end at a
# clock gate, so leaf buffers that only drive registers are left out.
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc trunk {net from} {
  upvar out out
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set to [centre $iterm]
    if {[string match ICG* $master]} {
      puts $out [join [list trunk {*}$from {*}$to]]
      puts $out [join [list gate {*}$to [$inst getName]]]
      set reached 1
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[trunk [$output getNet] [centre $output]]} {
          puts $out [join [list trunk {*}$from {*}$to]]
          set reached 1
        }
      }
    }
  }
  return $reached
}
set clock [$block findBTerm clk]
foreach pin [$clock getBPins] {
  set box [$pin getBBox]
  trunk [$clock getNet] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
close $out
