# Yosys synthesis with clock gating
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map arithmetic through the Kogge-Stone carry unit, as the stock flow does
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Keep the hierarchy above the size threshold
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what no cell can carry
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Turn every register enable into a clock gate ahead of flop mapping.
# SE is tied low here and joined to scan_en by the scan stage after the floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flops, keeping to cells that have a scan twin
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and pass-through buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
