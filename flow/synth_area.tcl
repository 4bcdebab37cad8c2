# Hierarchical synthesis, with the units of SYNTH_AREA_INSTANCES mapped for area
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# Memories
# Arrays are mapped to one register per word before coarse synthesis. Yosys would otherwise join the three
# words of the crossbar's granted_bank into one six-bit word, and words 1 and 2 would lose their RTL names.
yosys proc
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map
opt_clean

# Modules of the area units, one for each instance path. An entry that names no instance stops the run.
set area_modules {}
foreach instance $::env(SYNTH_AREA_INSTANCES) {
  lappend area_modules "*\$$::env(DESIGN_NAME).$instance"
  select -assert-min 1 [lindex $area_modules end]
}
select -set area_units {*}$area_modules
tee -o $::env(REPORTS_DIR)/synth_area_units.txt select -list-mod @area_units

# Area units whose carry-save trees become full and half adder cells
set adder_modules {}
foreach instance [env_var_or_empty SYNTH_FULL_ADDER_INSTANCES] {
  lappend adder_modules "*\$$::env(DESIGN_NAME).$instance"
  select -assert-min 1 [lindex $adder_modules end]
}
select -set adder_units {*}$adder_modules

# The prefix adders of the area units lose their kept levels, so that ABC can share and resize their logic.
foreach module $area_modules {
  setattr -unset keep $module/w:*
}

# Coarse synthesis, every module kept
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args

# Area units get Yosys's Brent-Kung carry chains before the rest gets the Kogge-Stone map.
opt -fast -full @area_units
memory_map @area_units
opt -full @area_units
techmap @area_units
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Full and half adder cells
extract_fa @adder_units
techmap -map $::env(SYNTH_AREA_ADDER_MAP) @adder_units
techmap @area_units
opt -fast -purge @area_units

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Cell mapping, area units first
set area_abc_args [lreplace $abc_args 1 1 $::env(SYNTH_AREA_ABC_SCRIPT)]
log_cmd abc {*}$area_abc_args @area_units
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
