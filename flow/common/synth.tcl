# Hierarchical synthesis with inferred clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Load the canonical design
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep replicated registers apart
# Registers whose names end in _replica are copies made to split a fanout,
# which the merge of equal cells would undo.
yosys proc
setattr -set keep 1 w:*_replica %ci1 c:* %i

# Mark the hierarchy to keep
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# Run the coarse and fine passes
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop assertions and prints
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate the clock of every register bank with an enable
set gate_cell $::env(CLOCK_GATE_CELL)
log_cmd clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# Keep synthesis on the first Vt
set dont_use $lib_dont_use_args
foreach cell [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend dont_use -dont_use $cell
}

# Map flip-flops
dfflibmap {*}$lib_args {*}$dont_use
opt

# Map logic for the SDC period
setundef -zero
log_cmd abc {*}$abc_args {*}$dont_use
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
