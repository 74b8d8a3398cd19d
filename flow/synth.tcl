# ============================================================================
# synth.tcl -- Yosys synthesis with units kept and leaf clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis, one module per unit
# ----------------------------------------------------------------------------
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Leaf clock gates
# ----------------------------------------------------------------------------
# Every enable shared by four or more flip-flops becomes an ICG ahead of them.
# The test pin is tied low here and joined to scan_en when scan is inserted.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
renames -enumerate -pattern leaf_gate_% t:ICGx1_ASAP7_75t_R clock_gate* %d

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# SLVT is mapped only in the units named in SLVT_UNITS, whose paths need it.
# Everywhere else ABC picks from LVT and RVT.
set fast_units {}
foreach unit $::env(SLVT_UNITS) {
    lappend fast_units *.$unit *.$unit.*
}
select -set fast_units {*}$fast_units
abc {*}$abc_args -dont_use *_ASAP7_75t_SL @fast_units %n
abc {*}$abc_args @fast_units
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
