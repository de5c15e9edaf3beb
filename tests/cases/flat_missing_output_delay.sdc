foreach name {core_clk reg_clk} {
  if { [llength [get_ports -quiet $name]] } {
    create_clock -name $name -period 1000 [get_ports $name]
  }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
set inputs [lmap port [all_inputs] { expr { [get_name $port] in {core_clk reg_clk test_mode scan_en} ? [continue] : $port } }]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_name $port }]]
set_input_delay 100 -clock core_clk $inputs
set_output_delay 100 -clock core_clk [get_ports [lrange $outputs 1 end]]
