suppress_message STA 1212
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# The physical views are read only so that the SDC helper knows the memories as macros and leaves
# their clock pins out of the mean clock arrival, as sign-off does.
set lefs $::env(HANDOFF_LEF_DIR)
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_32x46} { read_lef $lefs/$macro.lef }

# clock gates as sign-off times them
# The kit's ICG cells condition one CLK to GCLK fall arc on "(ENA) + (!ENA * SE)". With SE held at
# 1 in shift, OpenSTA takes that condition as true and disables the cell's unconditional arcs, so no
# rising edge reaches a gated register and the mean clock arrival leaves every one of them out.
# Sign-off reads the ICG cells without that condition, and so does this session, from copies of the
# sequential libraries beside links to the rest of the kit.
set kit $::env(HANDOFF_LIB_DIR)
set views $out/work/liberty_$corner
file delete -force $views
file mkdir $views
foreach path [glob -directory $kit *] { file link -symbolic $views/[file tail $path] $path }
foreach vt {RVT LVT SLVT} {
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $kit/$name]
  set text [read $file]
  close $file
  set gates [regexp -all {\n\s*cell \(ICG} $text]
  set cleared [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$gates == 0 || $cleared != $gates} { error "$name: $cleared ICG arc conditions cleared in $gates ICG cells" }
  file delete $views/$name
  set file [open $views/$name w]
  puts -nonewline $file $text
  close $file
}
set ::env(HANDOFF_LIB_DIR) $views

source [file dirname [info script]]/libraries.tcl
read_corner_libraries $corner
read_verilog $out/strsort.v
link_design strsort
read_spef $out/strsort_$corner.spef

source_mode_sdc $mode $corner $::env(HANDOFF_ROLE)

# mean arrival behind each clock's port budgets
foreach clock [all_clocks] {
  puts [format "%s %s: mean arrival %.1f ps" $mode [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
write_sdc -no_timestamp -digits 6 $out/strsort_$mode.sdc
