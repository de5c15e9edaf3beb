source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# Flat synthesis merged the spine's row registers, which hold equal values
# for every row, so that one row's register fed a slice across the spine
# (flat timing of runs R2 and R3, -221.9 ps at SS on lookup_req_index into
# slice 3). The registers of the modules named are kept apart.
if { [env_var_exists_and_non_empty SYNTH_KEEP_REGISTERS] } {
  yosys proc
  # the front end names each instance's module after the instance
  foreach module $::env(SYNTH_KEEP_REGISTERS) {
    set cells [tee -q -s result.string select -list ${module}*/t:\$dff]
    if { [string trim $cells] eq "" } {
      error "SYNTH_KEEP_REGISTERS: no registers found in $module"
    }
    setattr -set keep 1 ${module}*/t:\$dff
  }
}

# generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# clock gates
# Each group of enabled flops gets an integrated clock gate. Its test enable
# is then moved from the tie-off to the test_mode port, so that every flop is
# clocked in scan shift.
set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
set gate_pins [lindex $::env(CLOCK_GATE_CELL) 1]
set test_pin [lindex $::env(CLOCK_GATE_CELL) 2]
set gates_before [tee -q -s result.string select -list t:$gate_cell]
clockgate -pos $gate_cell $gate_pins -tie_lo $test_pin \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates_after [tee -q -s result.string select -list t:$gate_cell]

set inserted 0
yosys cd $::env(DESIGN_NAME)
foreach gate [split [string trim $gates_after] "\n"] {
  if { $gate eq "" || [lsearch -exact [split $gates_before "\n"] $gate] >= 0 } {
    continue
  }
  set name [string range $gate [expr { [string first / $gate] + 1 }] end]
  connect -port $name $test_pin $::env(CLOCK_GATE_TEST_ENABLE)
  incr inserted
}
yosys cd ..
puts "Inserted $inserted clock gates, test enable on $::env(CLOCK_GATE_TEST_ENABLE)"
set gate_report [open $::env(REPORTS_DIR)/synth_clock_gates.txt w]
puts $gate_report "clock gates: $inserted"
close $gate_report

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
