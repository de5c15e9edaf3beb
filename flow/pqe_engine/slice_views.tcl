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

# The bloated obstructions stop at the core, 2.16 um inside the top and
# bottom edges, and the engine routed M5 in that strip next to the slice's
# own M5, which only the GDS showed (a 24 nm spacing). The routing layers are
# blocked over the whole outline.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pqe_slice.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] \
    [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set channel [open $views/pqe_slice.lef]
  set text [read $channel]
  close $channel
  set first [string first "\n  OBS\n" $text]
  set last [string first "\n  END\n" $text $first]
  set obstructions [string range $text $first $last]
  set blocked 0
  for {set layer 1} {$layer <= 5} {incr layer} {
    incr blocked [regsub "(LAYER M$layer ;\\s+)RECT\[^;\]*;" $obstructions "\\1$outline" obstructions]
  }
  set text [string replace $text $first $last $obstructions]
  if {$first < 0 || $last < 0 || $blocked != 5} {
    utl::error FLW 984 "the slice abstract has $blocked of 5 routing layer obstructions"
  }
  set channel [open $views/pqe_slice.lef w]
  puts -nonewline $channel $text
  close $channel
}
