# ECO on the routed database, ahead of the finish stage
# Every run starts from the router's own database, kept as 5_route_routed.odb,
# so that a second run does not build on the first. It is copied from
# 5_3_fillcell.odb, of which ORFS's 5_route.odb is a copy, and so follows a new
# route. The ECO writes 5_route.odb and 5_route.sdc in place, where the
# finish stage reads them.
define eco_rules
$$($(1)_RESULTS)/5_route_routed.odb: $$($(1)_RESULTS)/5_3_fillcell.odb
	cp $$< $$@

# A first round that leaves nothing but slew or capacitance misses, with no
# timing worse than before, is followed by a second round on its database.
# Repair next to the router's new wires reached a pin that the first round's
# estimate had left under the limit (release 1.2, 11.5 ps over at SS). The
# first round's log is kept under another name, because its error would
# stop the log check.
$$($(1)_WORK)/eco.stamp: $$($(1)_RESULTS)/5_route_routed.odb flow/lib/eco.tcl
	rm -f $$($(1)_RESULTS)/5_route_rejected.odb $$($(1)_LOGS)/5_4_eco_round1.txt
	if ! $$($(1)_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=$$($(1)_RESULTS)/5_route_routed.odb ECO_OUTPUT=$$($(1)_RESULTS)/5_route.odb; then \
	  grep -q 'FLW-0989\] .*\.odb): [0-9]* slew or capacitance misses (was [0-9]*)$$$$' $$($(1)_LOGS)/5_4_eco.log || exit 1; \
	  mv $$($(1)_LOGS)/5_4_eco.log $$($(1)_LOGS)/5_4_eco_round1.txt; \
	  mv $$($(1)_RESULTS)/5_route_rejected.odb $$($(1)_RESULTS)/5_route_round1.odb; \
	  mv $$($(1)_RESULTS)/5_route_rejected.sdc $$($(1)_RESULTS)/5_route_round1.sdc; \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 \
	    ECO_INPUT=$$($(1)_RESULTS)/5_route_round1.odb ECO_OUTPUT=$$($(1)_RESULTS)/5_route.odb; \
	fi
	$$($(1)_CHECK_LOGS)
	touch $$@

.PHONY: $(1)-eco
$(1)-eco: $(1)-route
	$$(MAKE) --no-print-directory $$($(1)_WORK)/eco.stamp
endef

$(foreach block,pqe_slice pqe_engine,$(eval $(call eco_rules,$(block))))
