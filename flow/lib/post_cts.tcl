source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

::clock_tree::restore_held
::clock_tree::reconnect_gates

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAM clocks join the tree after the split, so that they hang beside
# their nearest leaf rather than widen a split group.
if { [env_var_exists_and_non_empty CLOCK_SPLIT_SLEW] } {
  set split_radius [expr { [env_var_exists_and_non_empty CLOCK_SPLIT_RADIUS] ? $::env(CLOCK_SPLIT_RADIUS) : 0.0 }]
  ::clock_tree::split_clock_nets $::env(CLOCK_SPLIT_SLEW) 0 0.0 $split_radius
}
if { [env_var_exists_and_non_empty MACRO_CLOCK_OFFSET] } {
  ::clock_tree::attach_macro_clocks $::env(MACRO_CLOCK_OFFSET)
} else {
  ::clock_tree::attach_macro_clocks
}
estimate_parasitics -placement

# a block's own step after the tree, such as balancing against its partitions
if { [info procs ::clock_tree::after_tree] ne "" } {
  ::clock_tree::after_tree
  read_sdc $::env(CLOSURE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# wide nets, once every branch hangs on the tree
if { [env_var_exists_and_non_empty CLOCK_WIDE_LOADS] } {
  ::clock_tree::split_clock_nets $::env(CLOCK_SPLIT_SLEW) $::env(CLOCK_WIDE_LOADS) $::env(CLOCK_WIDE_SPAN)
}

repair_timing_helper
::clock_tree::mend_hold $::env(HOLD_BUF_CELL) [expr { $::env(HOLD_SLACK_MARGIN) / 2.0 }] 12

# test ports
# Every mode holds the test ports by case analysis, so repair passes their
# nets by, while the tree moved clock gates away from the test enable's
# buffers. Those nets are repaired once more with the case analysis lifted.
if { $::env(SCAN_CHAINS) > 0 } {
  set test_ports [get_ports [list $::env(SCAN_ENABLE) $::env(CLOCK_GATE_TEST_ENABLE)]]
  unset_case_analysis $test_ports
  set_input_delay -clock [lindex [all_clocks] 0] 0 $test_ports
  repair_design
  read_sdc $::env(CLOSURE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose

# a block's own step once the cells are legal, such as balancing again
if { [info procs ::clock_tree::after_placement] ne "" } {
  estimate_parasitics -placement
  ::clock_tree::after_placement
  detailed_placement
  check_placement -verbose
}
estimate_parasitics -placement

::checks::timing_setup
::reports::summary cts
