# clock tree
# The slice trunk is built by hand before the tree, and the constraints are
# read again once the tree is built, so the flow's own repair after the tree
# is skipped in favour of the hook's.
export PRE_CTS_TCL = $(ENGINE_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export CLOSURE_SDC = $(ENGINE_DIR)/closure.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Sign-off S12 on layout E11 read setup 20 ps and hold 19 ps worse than
# global routing had (the meeting capture in query control at -14.3 ps, a
# scan input at -9.4 ps), so repair aims further above zero. A 30 ps hold
# margin found 5,890 endpoints to mend and stopped at the resizer's buffer
# limit after 6,216 buffers (RSZ-0060, run E12a); the scan inputs, which
# missed, take their own margin in the closure constraints.
export HOLD_SLACK_MARGIN = 15

# The crossbar's gated tree hung up to 24 row registers, 130 um apart along
# the spine, on one leaf, 105 ps of clock slew at TT.
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 60
export SETUP_SLACK_MARGIN = 25

# Even so, 110 crossbar registers saw 126 ps of clock slew at TT once routed,
# against 60, and routed slews ran up to 1.7 times the placement estimate.
# Clock nets whose estimate exceeds 50 ps at SS are split. A load more than
# 25 um from every other load of its net gets a buffer of its own, since
# such outliers read under 60 ps at global route and 64 to 90 ps routed.
export CLOCK_SPLIT_SLEW = 50
export CLOCK_SPLIT_RADIUS = 25

# Clock nets are routed on M4-M7, the layers that the tree was built for.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route.tcl
export CLOCK_ROUTING_LAYERS = M4-M7

# After global routing the test nets are repaired again with its
# parasitics, and hold with them. The clock leaves are not resized here:
# the engine's clocks passed in run S5, and swapping a clock buffer inside
# the incremental global route stopped the estimator (EST-0104).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_global_route.tcl

# The crossbar's output inverters drive long wires into the slices, which
# sign-off read at up to 419 ps of slew (run S7) where global routing had
# shown them under the flow's target. Nets into and out of the slices are
# held to 150 ps there, by repeaters at most 100 um apart.
export BLOCK_INPUT_CELL = pqe_slice
export BLOCK_INPUT_SLEW = 150
export BLOCK_INPUT_BUFFER = BUFx4_ASAP7_75t_R
export BLOCK_INPUT_SPACING = 100

# finishing
# The slices' layout refers to the register file, for which the kit has no
# layout, so the merge is allowed to leave it empty.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
