# The constraints of one mode as the block's users read them: each port
# budget resolved against the routed clock tree, driving cells kept.
read_db $::env(VIEW_ODB)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(VIEW_EXTRA_LIBS_SLOW)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
