# Hand-off views of a finished block at the slow corner: the abstract, the
# netlist, the SPEF and the constraints. The Liberty is written apart, one
# corner to a session, from the flat design.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]

read_db $::env(VIEW_ODB)
foreach lib [concat $::env([dict get $libraries $corner]) $::env(VIEW_EXTRA_LIBS_[string toupper $corner])] {
  read_liberty $lib
}

# The driving cells are dropped while the constraints are read, because
# write_timing_model would add the clock port's driver into every arc.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
write_sdc -no_timestamp $views/$design.sdc
file copy -force $::env(VIEW_SPEF) $views/$design.spef
