# kind: constraints
# expect: to its fetch registers, over
# the first cell of one slice's clock tree held back by 400 ps
set entry [get_pins -quiet {g_slice\[2\].u_slice/core_clk}]
if { [llength $entry] == 0 } {
  set entry [get_ports core_clk]
}
set root [lindex [get_fanout -from $entry -pin_levels 1 -flat] end]
set root_output [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == output"]
set_assigned_delay -cell -from $root -to $root_output 400
