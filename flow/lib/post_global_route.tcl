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

# inputs of hardened blocks
# A block keeps hold delay cells at its input pins, whose delay grows
# steeply with the edge that reaches them, and its timing model does not
# show that to this level. In flat timing an input at 256 ps of slew took
# 510 ps through one such cell, and sign-off read such nets at up to 419 ps
# where repair after global routing had passed them. The STA cannot hold a
# pin to a tighter limit, so a pin whose edge is slower than the limit gets
# a repeater halfway along its wire.
if { [env_var_exists_and_non_empty BLOCK_INPUT_SLEW] } {
  set block_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(BLOCK_INPUT_CELL)" *] \
    -filter "direction == input"]
  set block_input_count 0
  for { set round 0 } { $round < 2 } { incr round } {
    set slow_pins {}
    foreach pin $block_inputs {
      if { [get_name $pin] ne "core_clk" && [get_property $pin slew_max] > $::env(BLOCK_INPUT_SLEW) } {
        lappend slow_pins $pin
      }
    }
    utl::info FLW 987 "round $round: [llength $slow_pins] block input pins over $::env(BLOCK_INPUT_SLEW) ps of slew"
    if { [llength $slow_pins] == 0 } {
      break
    }
    foreach pin $slow_pins {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      lassign [::clock_tree::centre $iterm] x y
      lassign [::clock_tree::centre $driver] driver_x driver_y
      set name block_input_[incr block_input_count]
      insert_buffer -load_pins [list $pin] -buffer_cell $::env(BLOCK_INPUT_BUFFER) \
        -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns [expr { ($x + $driver_x) / 2 }]] [ord::dbu_to_microns [expr { ($y + $driver_y) / 2 }]]]
    }
    estimate_parasitics -global_routing
  }
}

# test ports, with the case analysis lifted as after placement
# Repair keeps the placement stage's margins. Without them a BUFx10 net of 111
# loads passed here at 298 ps and was routed at 419 ps against the 320 ps
# limit (slice layouts R6d and R7).
if { $::env(SCAN_CHAINS) > 0 } {
  set test_ports [get_ports [list $::env(SCAN_ENABLE) $::env(CLOCK_GATE_TEST_ENABLE)]]
  unset_case_analysis $test_ports
  set_input_delay -clock [lindex [all_clocks] 0] 0 $test_ports
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
