set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]

read_db $::env(SLICE_ODB)
set stem [file rootname $::env(SLICE_ODB)]
set built [regexp {/[4-6]_[^/]*$} $stem]
set ::clock_tree_built $built
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# The slice's input driving cells are dropped while its constraints are read.
# write_timing_model would otherwise add the clock port's driver into every
# arc, and the engine times its own drivers.
rename set_driving_cell slice_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename slice_views_set_driving_cell set_driving_cell

if {$built} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $stem.spef]} {
  read_spef $stem.spef
} else {
  estimate_parasitics -placement
}

# the model carries the slice's own insertion delay, and the engine adds the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pqe_slice_$corner -cell_name pqe_slice $views/pqe_slice_$corner.lib

# the slice's insertion delay, which the engine's tree allows for
set channel [open $views/pqe_slice_$corner.latency w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pqe_slice.lef
}
