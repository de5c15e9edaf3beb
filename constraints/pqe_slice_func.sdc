source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have only a typical view, so they take 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test inputs
# scan is off in functional mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
# no shift in functional mode, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# port electrical
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_vertex[*] fetch_rsp_ready}]
set spine_inputs [get_ports {xbar_out_credit xbar_in_valid[*] xbar_in_data[*] lookup_req_valid lookup_req_side lookup_req_index[*] ctrl_valid ctrl_command[*] ctrl_side ctrl_vertex[*]}]
set spine_outputs [get_ports {xbar_out_valid xbar_out_data[*] xbar_in_credit lookup_rsp_valid lookup_rsp_parent[*] stat_done stat_count[*] stat_overflow stat_meet_valid stat_meet_vertex[*] stat_idle}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 $fetch_outputs
set_load 10 [concat $spine_outputs [get_ports {scan_out[*]}]]

set core [at_mean_arrival core_clk]

# fetch link
# The engine leaves 570 ps of the period after its own 400 ps outside and the
# 30 ps uncertainty. The slice tree to the fetch registers takes 350 ps of it
# and the top-level strip buffer 70 ps, so 150 ps remain from the register
# clock to the slice pin: 1000 - 30 - 150 = 820 ps of output delay. An input
# arrives after the 400 ps outside and the 70 ps strip.
set_input_delay {*}$core -max 470 $fetch_inputs
# The engine balances its spine between the corners, which leaves the spine's
# registers up to about 50 ps ahead of the slice's at FF, so the link's inputs
# may change 60 ps before the slice's mean clock arrival.
set_input_delay {*}$core -min -60 $fetch_inputs
set_output_delay {*}$core -max 820 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# spine channels, registered at both ends with half the period on each side
set_input_delay {*}$core -max 500 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 500 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# reset, from the register in the spine
set_input_delay {*}$core -max 500 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan chains, continued from and to spine flops
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
