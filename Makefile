FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
PYTHON = python3
OPENROAD = openroad -no_init -threads $(NUM_CORES)

# yosys abc hangs on a long temporary path
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

# A stage is redone when its inputs' content changes, not their dates: a file
# whose content the manifest has seen gets its old modification time back.
ifneq ($(wildcard .git),)
$(shell $(PYTHON) scripts/restore_mtimes.py build/input_mtimes.txt)
endif

# ORFS's own rules are not safe under -j, so each block's flow runs serially
# even when make test runs its checks side by side.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

.PHONY: help
help:
	@echo "Blocks: $(BLOCKS)"
	@echo "Each block has BLOCK-synth, BLOCK-floorplan, BLOCK-place, BLOCK-cts, BLOCK-grt,"
	@echo "BLOCK-route, BLOCK-eco, BLOCK-final (GDS), BLOCK-modes,"
	@echo "BLOCK-report, BLOCK-image, BLOCK-route-image, BLOCK-clean and BLOCK-orfs ORFS_TARGET=..."
	@echo "Other targets: $(EXTRA_TARGETS)"

BLOCKS =
EXTRA_TARGETS =

# Rules for one ORFS block, with its config in flow/BLOCK/config.mk and its
# work folder in build/BLOCK. ORFS tracks the RTL and SDC itself but not the
# hook scripts, so a stamp on those clears the stages that read them.
define block_rules
BLOCKS += $(1)
$(1)_WORK = build/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_WORK)/logs/asap7/$(1)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/$(1)/base
$(1)_ORFS = $$(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$$($(1)_WORK) $$($(1)_ORFS_ARGS)
$(1)_SYNTH_INPUTS = flow/$(1)/config.mk flow/$(1)/rules.mk flow/lib/synth.tcl
$(1)_CLOSURE_SCRIPTS = $$(wildcard flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/lib/clock.tcl flow/lib/post_cts.tcl flow/lib/route.tcl flow/lib/post_global_route.tcl)
$(1)_REPORT_SCRIPTS = $$(wildcard flow/$(1)/image.tcl flow/$(1)/bumps.tcl flow/$(1)/slice_views.tcl \
  flow/lib/save_image.tcl flow/lib/check_mode.tcl flow/lib/views.tcl flow/lib/mode_sdc.tcl flow/lib/eco.tcl)
$(1)_LAYOUT_INPUTS = $$(filter-out $$($(1)_CLOSURE_SCRIPTS) $$($(1)_REPORT_SCRIPTS),$$(wildcard flow/$(1)/*.tcl flow/lib/*.tcl)) \
  $$(wildcard constraints/$(1)_*.sdc flow/$(1)/*.sdc)
$(1)_CLOSURE_INPUTS = flow/$(1)/closure.mk $$($(1)_CLOSURE_SCRIPTS)
$(1)_CHECK_LOGS = $$(PYTHON) flow/lib/check_logs.py $$($(1)_LOGS)

$$($(1)_WORK)/synth.stamp: $$($(1)_SYNTH_INPUTS)
	mkdir -p $$(@D)
	$$($(1)_ORFS) clean_synth clean_floorplan clean_place
	touch $$@

$$($(1)_WORK)/layout.stamp: $$($(1)_LAYOUT_INPUTS) $$($(1)_WORK)/synth.stamp
	$$($(1)_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	touch $$@

$$($(1)_WORK)/closure.stamp: $$($(1)_CLOSURE_INPUTS) $$($(1)_WORK)/layout.stamp
	$$($(1)_ORFS) clean_cts clean_route clean_finish
	touch $$@

$(1)_MODES ?= func shift

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
.PHONY: $(1)-modes $(1)-report $(1)-image $(1)-route-image $(1)-clean $(1)-orfs
$(1)-synth: $$($(1)_WORK)/synth.stamp
	$$($(1)_ORFS) synth
	$$($(1)_CHECK_LOGS)

$(1)-floorplan: $$($(1)_WORK)/synth.stamp $$($(1)_WORK)/layout.stamp
	$$($(1)_ORFS) floorplan
	$$($(1)_CHECK_LOGS)

$(1)-place: $$($(1)_WORK)/synth.stamp $$($(1)_WORK)/layout.stamp
	$$($(1)_ORFS) place
	$$($(1)_CHECK_LOGS)

$(1)_CLOSURE_STAMPS = $$($(1)_WORK)/synth.stamp $$($(1)_WORK)/layout.stamp $$($(1)_WORK)/closure.stamp

$(1)-cts: $$($(1)_CLOSURE_STAMPS)
	$$($(1)_ORFS) cts
	$$($(1)_CHECK_LOGS)

$(1)-grt: $$($(1)_CLOSURE_STAMPS)
	$$($(1)_ORFS) grt
	$$($(1)_CHECK_LOGS)

$(1)-route: $$($(1)_CLOSURE_STAMPS)
	$$($(1)_ORFS) route
	$$($(1)_CHECK_LOGS)

# The GDS comes from the ECO stage's database, which is the router's own
# where the routed layout has no miss.
$(1)-final: $$($(1)_CLOSURE_STAMPS)
	$$($(1)_ORFS) route
	$$(MAKE) --no-print-directory $$($(1)_WORK)/eco.stamp
	$$($(1)_ORFS) finish
	$$($(1)_CHECK_LOGS)

$(1)-report: $(1)-place
	@grep -h -E "cells$$$$|Chip area" $$($(1)_REPORTS)/synth_stat.txt
	@cat $$($(1)_REPORTS)/synth_clock_gates.txt
	@for stage in global_place resize detail_place; do echo; cat $$($(1)_REPORTS)/summary_$$$$stage.txt; done
	@echo
	@$$($(1)_ORFS) elapsed

$(1)-image: $(1)-place
	mkdir -p runs
	$$($(1)_ORFS) run RUN_SCRIPT=flow/lib/save_image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_ODB=3_place.odb IMAGE_SDC=3_place.sdc IMAGE_WIDTH=600 IMAGE_FILE=runs/$(1)_place.png
	test -s runs/$(1)_place.png

$(1)-route-image:
	mkdir -p runs
	$$($(1)_ORFS) run RUN_SCRIPT=flow/lib/save_image.tcl RUN_LOG_NAME_STEM=route_image \
	  IMAGE_ODB=6_final.odb IMAGE_SDC=6_final.sdc IMAGE_ROUTING=1 IMAGE_WIDTH=600 IMAGE_FILE=runs/$(1)_route.png
	test -s runs/$(1)_route.png

# each mode's SDC read afresh on the placed database: check_setup, slack,
# and no constraint that matches nothing
$(1)-modes: $(1)-place
	@set -e; for mode in $$($(1)_MODES); do \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/lib/check_mode.tcl RUN_LOG_NAME_STEM=mode_$$$$mode \
	    LOG_DIR=$$($(1)_WORK)/modes/$$$$mode MODE_NAME=$$$$mode \
	    MODE_ODB=$$($(1)_RESULTS)/3_place.odb MODE_SDC=constraints/$(1)_$$$$mode.sdc; \
	  $$(PYTHON) flow/lib/check_logs.py $$($(1)_WORK)/modes/$$$$mode; \
	done

$(1)-clean:
	rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports \
	  $$($(1)_WORK)/objects $$($(1)_WORK)/*.stamp

$(1)-orfs:
	$$($(1)_ORFS) $$(ORFS_TARGET)
endef

include $(sort $(wildcard flow/*/rules.mk))
include flow/lib/eco.mk
include tests/flat/rules.mk
include tests/handoff/rules.mk

# checks of every landing
SIGNOFF = signoff run -j $(NUM_CORES)
CI_GROUPS = lock,design,bench,coverage,mutants

.PHONY: test model-test bench-slice bench-engine early-slice early-engine fourstate
# The checks that need no layout run beside the slice placement, and those
# that read the placed slice or the engine's netlist run after it. Each
# placement and synthesis is made once.
CI_JOBS = 6
CI_BESIDE_PLACE = model-test bench-slice bench-engine fourstate vt-share-selftest idle-power-selftest
CI_AFTER_PLACE = check-floorplan-selftest flow-checks-selftest early-slice early-engine

test:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-place $(CI_BESIDE_PLACE)
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_AFTER_PLACE)

model-test:
	$(PYTHON) -m pytest tests/model -q

bench-slice:
	$(SIGNOFF) signoff/pqe_slice.toml --only $(CI_GROUPS) --out build/signoff/ci_pqe_slice

bench-engine:
	$(SIGNOFF) signoff/pqe_engine.toml --only $(CI_GROUPS) --out build/signoff/ci_pqe_engine

# the early run reads a copy, so that a later stage cannot change it underneath
early-slice: pqe_slice-place
	mkdir -p build/early
	cp $(pqe_slice_RESULTS)/3_place.odb build/early/pqe_slice_place.odb
	$(SIGNOFF) signoff/pqe_slice.toml --early build/early/pqe_slice_place.odb --out build/signoff/early_pqe_slice

early-engine: pqe_engine-synth
	mkdir -p build/early
	cp $(pqe_engine_RESULTS)/1_2_yosys.v build/early/pqe_engine_synth.v
	$(SIGNOFF) signoff/pqe_engine.toml --early build/early/pqe_engine_synth.v --out build/signoff/early_pqe_engine

fourstate:
	bash tests/fourstate/run.sh
	bash tests/fourstate/run.sh --selftest

EXTRA_TARGETS += test model-test bench-slice bench-engine early-slice early-engine fourstate

include tests/scan/rules.mk

# full sign-off
# Both levels from the committed files to GDS, the slice's views renewed from
# its final database before the engine is built, then the sign-off command at
# each level and the project's own checks, side by side. Every step runs, and
# the target fails at the end if any of them failed.
SIGNOFF_CHECKS = flat-timing handoff-check scan-sim-slice scan-sim-engine vt-share idle-power check-floorplan fourstate
SIGNOFF_JOBS = 4

.PHONY: signoff signoff-layout signoff-slice signoff-engine scan-sim-slice scan-sim-engine
signoff-layout:
	$(MAKE) pqe_slice-final
	$(MAKE) pqe_slice-views
	$(MAKE) pqe_engine-final
	$(MAKE) pqe_engine-handoff

# The engine's levels check reads the slice's own run on the same GDS, so
# the slice's run comes first.
signoff: signoff-layout
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=target signoff-engine $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# A full run records its figures in runs/signoff.csv, to be committed with
# the run's records, since every rebuild moves them a little.
signoff-slice:
	$(SIGNOFF) signoff/pqe_slice.toml --record --out build/signoff/pqe_slice

signoff-engine:
	$(SIGNOFF) signoff/pqe_engine.toml --record --out build/signoff/pqe_engine

scan-sim-slice:
	$(MAKE) scan-sim BLOCK=pqe_slice

scan-sim-engine:
	$(MAKE) scan-sim BLOCK=pqe_engine

EXTRA_TARGETS += signoff signoff-layout signoff-slice signoff-engine
include tests/power/rules.mk
