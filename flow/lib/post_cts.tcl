source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

::clock_tree::attach_macro_clocks
::clock_tree::restore_held
::clock_tree::reconnect_gates

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a block's own step after the tree, such as balancing against its partitions
if { [info procs ::clock_tree::after_tree] ne "" } {
  ::clock_tree::after_tree
  read_sdc $::env(CLOSURE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

repair_timing_helper
::clock_tree::mend_hold $::env(HOLD_BUF_CELL) [expr { $::env(HOLD_SLACK_MARGIN) / 2.0 }] 12
detailed_placement
check_placement -verbose
estimate_parasitics -placement

::checks::timing_setup
::reports::summary cts
