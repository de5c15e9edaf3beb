# ECO on the routed database, ahead of the finish stage
# Every run starts from the router's own database, kept as 5_route_routed.odb,
# so that a second run does not build on the first. It is copied from
# 5_3_fillcell.odb, of which ORFS's 5_route.odb is a copy, and so follows a new
# route. The ECO writes 5_route.odb and 5_route.sdc in place, where the
# finish stage reads them.
define eco_rules
$$($(1)_RESULTS)/5_route_routed.odb: $$($(1)_RESULTS)/5_3_fillcell.odb
	cp $$< $$@

$$($(1)_WORK)/eco.stamp: $$($(1)_RESULTS)/5_route_routed.odb flow/lib/eco.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$$($(1)_RESULTS)/5_route_routed.odb ECO_OUTPUT=$$($(1)_RESULTS)/5_route.odb
	$$($(1)_CHECK_LOGS)
	touch $$@

.PHONY: $(1)-eco
$(1)-eco: $(1)-route
	$$(MAKE) --no-print-directory $$($(1)_WORK)/eco.stamp
endef

$(foreach block,pqe_slice pqe_engine,$(eval $(call eco_rules,$(block))))
