source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# UNPACKED ARRAYS
# The frontend reads an unpacked array as a memory. Every element is mapped to its own
# flops here, before memory_share and opt_mem_widen can fold the elements of a
# constant-address array into one wide word, which renames its flops.
memory_collect
memory_map

# COARSE SYNTHESIS
# Units and wrappers keep their hierarchy, so that cell names carry the unit and the
# constraints find the clock muxes, gates and synchronizers by their instance names.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -booth
synth -top $::env(DESIGN_NAME) -run fine: -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# REGISTER NAMES
# Every flop takes the name of the register it holds, which equivalence and the scan
# scripts rely on.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# LATCHES AND FLOPS
# No clock gate is inferred here: register banks are gated only by the RTL's own
# clock gate wrappers. Flops map to plain cells with a scan twin (dfrbp, dfrbpq).
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATE MAPPING
# ABC maps for delay against the clock period, without the generic pre-mapping pass.
abc -script $::env(TEAM_ABC_SCRIPT) -D $::env(TEAM_ABC_PERIOD_PS) \
  {*}$lib_args {*}$lib_dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# BLACK BOXES
# The hardened partition is written without its parameters, which the netlist reader
# of the later stages does not take. Its RTL is instantiated with the defaults.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach parameter [env_var_or_empty SYNTH_BLACKBOX_PARAMETERS] {
    yosys setparam -unset $parameter t:$module
  }
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
