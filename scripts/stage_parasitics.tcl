# netlist and placement-estimated parasitics of a stage's database, for power before routing
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_db $::env(STAGE_POWER_DB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(STAGE_POWER_OUT)/estimated.spef

# the bench's cell models have no taps, fillers or decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match "TAPCELL*" $name] || [string match "FILL*" $name] || [string match "DECAP*" $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_POWER_OUT)/netlist.v
