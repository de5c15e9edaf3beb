source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is held off in functional mode
set_case_analysis 0 [get_ports test_mode]
# shift enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
# The slices are macros here, timed by the slow and fast Liberty written from
# their own layout, so they take the same 5% as every other cell. The 10% for
# macros with only a typical view applies to the SRAMs inside the slices, and
# is set where the slice itself is timed.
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
set_load 5 $fetch_outputs
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# fetch links
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 400 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# scan ports
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_in feeds only scan inputs, which capture while scan_en is 1, so with
# scan_en held at 0 these paths carry no data. Shift mode times them, and
# their hold check stays here.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The chains are stitched when the flops are swapped for scan flops. Before
# that the RTL ties scan_out low, and there is no path to cut.
if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0} {
  # scan_out shows the last flop of a chain, which the tester reads only in
  # shift mode. Shift mode times it, and its hold check stays here.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# register port
set reg [at_mean_arrival reg_clk]
set_input_delay {*}$reg -max 2500 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 2500 $reg_outputs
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
# core_clk and reg_clk meet only in the register block, where the request,
# the acknowledge and the synchronized core reset pass two-flop synchronizers and
# the address, data and direction are held stable while the handshake is open. Every
# crossing is bounded to one core_clk period instead of being timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the same bound from the register port side into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# a crossing is sampled only once it has settled, so it has no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# nor in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
