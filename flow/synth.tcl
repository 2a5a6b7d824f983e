# Synthesis of blerx_chip with test-enabled clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays
# Arrays are mapped to one register per word before the coarse passes, which
# would otherwise merge words into wider ones and lose the array names that the
# comparison with the RTL pairs registers by.
memory_collect
memory_map

# Register copies
# Every register is kept until the flops are mapped. Synthesis would otherwise
# merge the copies that the RTL makes for fanout, and a merged copy has no
# partner in the comparison with the RTL.
setattr -set keep 1 t:\$*dff*

# Coarse synthesis, keeping the units as modules
# This is the coarse step of Yosys's synth, but with wreduce -keepdc, which
# keeps the sign and duplicate bits of registers that the RTL spells out.
proc coarse_synthesis { } {
  yosys proc
  check
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  fsm
  opt
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt
  memory -nomap
  opt_clean
}

coarse_synthesis
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
flatten
coarse_synthesis

# Fine synthesis
# This is the fine step of Yosys's synth, but with opt -keepdc. Without it,
# opt_dff ties a flop that has no reset to its constant D input, keep or not,
# although the flop holds any value until its first load.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc

chformal -remove
delete t:\$print
opt -purge -keepdc

# Clock gates
# The test enable is tied low here and joined to scan_en after the floorplan,
# because the scan_en pad net is only known in the linked chip.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Latches and flops
# Each flop is named after the register it holds, so that the name survives
# the inverted mapping of set flops and the buffering of its output net later.
splitnets
yosys rename -wire t:*DFF*
setattr -unset keep t:*DFF*
opt_clean
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
