# Yosys synthesis: the platform's hierarchical steps, with every register kept

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

# Coarse steps of synth
# Leave out fsm and give opt and wreduce -keepdc, so that every RTL register
# keeps a flip-flop of its own name for the rtl check. Otherwise fsm recodes
# state registers, a flip-flop that only ever loads one constant becomes that
# constant, and flip-flops with equal inputs merge.
# In Tcl, Yosys's proc and rename are procs and renames.
proc synth_coarse { flatten } {
  procs
  check
  if { $flatten } {
    flatten
  }
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  # memory_dff would move read registers into the memory, and memory_map
  # would bring them back without their names.
  memory -nomap -nordff
  opt_clean
}

# Hierarchy to keep, then flatten the rest
synth_coarse 0
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth_coarse 1

# Memory size check
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine steps of synth
# No adder map and no generic ABC pass here: they give slow arithmetic at
# 1 GHz, so ABC maps only once, below, for speed.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

chformal -remove
delete t:\$print

# Flip-flop names from their registers
renames -wire
opt -purge -keepdc

# Latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc

# Logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
