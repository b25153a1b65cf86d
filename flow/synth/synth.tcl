# ============================================================================
# synth.tcl  Yosys synthesis to the ASAP7 cells
# ============================================================================

yosys -import

set top       $::env(DESIGN_NAME)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
set period_ps $::env(ABC_CLOCK_PERIOD_IN_PS)

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions \
    {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -top $top -flatten -run :fine {*}$::env(SYNTH_ARGS)
tee -q -o $reports/synth_coarse_stat.txt stat -width
synth -top $top -run fine: -extra-map $kogge_stone {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Register cells take the names of the RTL registers, bit by bit, so that
# equivalence checking matches them without guessing.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use_args
opt
setundef -zero

set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
