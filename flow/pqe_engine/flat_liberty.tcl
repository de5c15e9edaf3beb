# Run in sta from the project's root, one corner a session. The engine's
# Liberty is written from the flat design, both levels' final netlists with
# each slice's parasitics in place, because the slice's own model left the
# engine's figures up to 68 ps away from flat timing (release 1.0).

set corner $::env(VIEW_CORNER)

# libraries and netlists
# ASAP7's combinational libraries carry timing groups on output pins, which
# the reader skips with a warning for each.
suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design pqe_engine

# parasitics
read_spef $::env(VIEW_SPEF)
set slices [lsort -dictionary [lmap inst [get_cells -filter "ref_name == pqe_slice" *] { get_full_name $inst }]]
if { [llength $slices] != 8 } {
  error "the engine holds [llength $slices] slices, not 8"
}
foreach slice $slices {
  read_spef -path [string map {[ \\[ ] \\]} $slice] $::env(VIEW_SLICE_SPEF)
}

# constraints
# The driving cells are dropped, because write_timing_model would add the
# clock port's driver into every arc.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model carries no on-chip variation, which the integrator applies. With
# the derates in place, every output came 1.4% later than flat timing at SS.
unset_timing_derate

write_timing_model -library_name pqe_engine_$corner -cell_name pqe_engine $::env(VIEW_LIBERTY)
if { ![file exists $::env(VIEW_LIBERTY)] || [file size $::env(VIEW_LIBERTY)] == 0 } {
  error "no Liberty written to $::env(VIEW_LIBERTY)"
}
puts "pqe_engine_$corner written from the flat design of [llength $slices] slices"
