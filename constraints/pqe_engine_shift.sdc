source /opt/signoff/sdc.tcl

# clocks
# Both clock ports carry the tester's shift clock, so the two domains are timed
# as one and a chain may pass from one to the other.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every clock gate is open while scan testing
set_case_analysis 1 [get_ports test_mode]
# scan flops take their scan input throughout shift
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
# The slices are timed here by the Liberty written from their own layout at
# each corner, so they take the 5% of every cell and not the 10% of a macro
# with only a typical view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set fetch_inputs [get_ports {fetch_req_ready[*] fetch_rsp_valid[*] fetch_rsp_data[*]}]
set fetch_outputs [get_ports {fetch_req_valid[*] fetch_req_vertex[*] fetch_rsp_ready[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# core_clk ports
set core [at_mean_arrival core_clk]
set core_inputs [concat $fetch_inputs [get_ports {scan_in[*]}]]
set core_outputs [concat $fetch_outputs [get_ports {scan_out[*]}]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk ports
set reg [at_mean_arrival reg_clk]
set_input_delay {*}$reg -max 4000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 4000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# resets
# an input delay of 0 gives each reset an arrival, and the bound below times it
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]
# Both resets are asserted and released asynchronously and enter their domain
# through a two-flop synchronizer, so the path to the first stage is bounded
# instead of being timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# hold is meaningless on an asynchronous input to a synchronizer
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# clock crossings
# Every scan flop takes its scan input throughout shift, so the data pins that
# the register block's crossings reach capture nothing here. Those crossings
# keep the bound of one core_clk period that functional mode gives them. The
# shift paths between the domains end on scan inputs behind a lockup latch and
# stay timed.
set core_data [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == D"]
set reg_data [get_pins -of_objects [all_registers -clock reg_clk -edge_triggered] -filter "name == D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_data
# the same bound from the core into the register port
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $reg_data
# a data pin samples nothing in shift, so these crossings have no hold check
set_false_path -hold -from [get_clocks reg_clk] -to $core_data
# nor in the other direction
set_false_path -hold -from [get_clocks core_clk] -to $reg_data
