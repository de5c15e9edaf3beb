source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Placement estimates understated the long test nets and the clock leaves,
# so both are repaired once more here with global-route parasitics, and
# hold with them.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental

# clock leaves
if { [env_var_exists_and_non_empty CLOCK_LEAF_SLEW] } {
  ::clock_tree::size_leaves $::env(CLOCK_LEAF_SLEW)
}

# test ports, with the case analysis lifted as after placement
if { $::env(SCAN_CHAINS) > 0 } {
  set test_ports [get_ports [list $::env(SCAN_ENABLE) $::env(CLOCK_GATE_TEST_ENABLE)]]
  unset_case_analysis $test_ports
  set_input_delay -clock [lindex [all_clocks] 0] 0 $test_ports
  estimate_parasitics -global_routing
  repair_design
  read_sdc $::env(CLOSURE_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing

::clock_tree::mend_hold $::env(HOLD_BUF_CELL) [expr { $::env(HOLD_SLACK_MARGIN) / 2.0 }] 6 \
  $::env(SETUP_SLACK_MARGIN) global_routing

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
::reports::summary global_route
