# clock tree
# The constraints are read again once the tree is built, so the flow's own
# repair after the tree is skipped in favour of the hook's.
export PRE_CTS_TCL = $(SLICE_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export CLOSURE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Hold inside the slice reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# routing
export SKIP_REPORT_METRICS = 1
