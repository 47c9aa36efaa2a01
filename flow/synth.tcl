yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# rtl
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
# The RTL instantiates its own clock gates, so no clockgate pass runs here.
synth -flatten -top $top {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# keep register names for equivalence and for the scan scripts
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}

# flops from the first Vt only
set flop_lib [lsearch -inline -glob $::env(LIB_FILES) *SEQ_$::env(PRIMARY_VT)*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# logic
set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $results/1_2_yosys.v
