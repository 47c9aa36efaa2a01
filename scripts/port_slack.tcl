set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {SS SS TT TT FF FF} $corner]

# libraries of the corner
# The sequential libraries are read from copies whose ICG cells lose the condition on one fall arc,
# as sign-off times them: with SE held at 1 in shift, OpenSTA otherwise disables the unconditional
# arcs and no rising edge reaches a gated register.
set views $::env(PORT_WORK)
file mkdir $views
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *_SEQ_* $file]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set gates [regexp -all {\n\s*cell \(ICG} $text]
      set cleared [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
      if {$gates == 0 || $cleared != $gates} { error "[file tail $file]: $cleared ICG arc conditions cleared in $gates ICG cells" }
      set file $views/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $file
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram_32x46.lib
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
source $::env(PORT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# one row per interface and direction: worst setup or hold of any path from or to its ports
set groups {
  "AR out" {m_axi_ar*} output
  "AR in" {m_axi_ar*} input
  "R in" {m_axi_r*} input
  "R out" {m_axi_r*} output
  "AW out" {m_axi_aw*} output
  "AW in" {m_axi_aw*} input
  "W out" {m_axi_w*} output
  "W in" {m_axi_w*} input
  "B in" {m_axi_b*} input
  "B out" {m_axi_b*} output
  "AHB in" {s_ahb_* hresetn} input
  "AHB out" {s_ahb_*} output
  "irq" {irq} output
  "rst_n" {rst_n} input
  "test in" {scan_in* scan_en test_mode} input
  "test out" {scan_out*} output
}
set check [expr {$::env(PORT_CHECK) eq "setup" ? "max" : "min"}]
foreach {name patterns direction} $groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    puts "port slack: $name: no ports"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "port slack: %-9s %-5s %s %s: no constrained path" $name $check $mode $corner]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  puts [format "port slack: %-9s %-5s %s %s %8.1f ps  %s -> %s" $name $::env(PORT_CHECK) $mode $corner \
    $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
