# hand-off view check
# The engine's abstract against its layout, and its Liberty at SS and FF
# against flat timing of both levels' final netlists and parasitics.
# HANDOFF_BUILD points every input at another build folder, and HANDOFF_DIR
# the views alone.
HANDOFF_BUILD ?= build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/pqe_engine/handoff
HANDOFF_ENGINE_RESULTS ?= $(HANDOFF_BUILD)/pqe_engine/results/asap7/pqe_engine/base
HANDOFF_SLICE_RESULTS ?= $(HANDOFF_BUILD)/pqe_slice/results/asap7/pqe_slice/base
HANDOFF_CORNERS ?= slow fast
HANDOFF_ROUTING_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
HANDOFF_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_WORK = build/handoff_check

HANDOFF_NETLISTS = $(HANDOFF_SLICE_RESULTS)/6_final.v $(HANDOFF_ENGINE_RESULTS)/6_final.v
HANDOFF_SPEF = $(HANDOFF_ENGINE_RESULTS)/6_final.spef
HANDOFF_SLICE_SPEF = $(HANDOFF_SLICE_RESULTS)/6_final.spef
HANDOFF_SDC = constraints/pqe_engine_func.sdc

HANDOFF_ABSTRACT = $(PYTHON) tests/handoff/abstract.py --lef $(HANDOFF_DIR)/pqe_engine.lef \
  --gds $(HANDOFF_DIR)/pqe_engine.gds --tech $(HANDOFF_TECH) --routing $(HANDOFF_ROUTING_LAYERS)

# The flat session reads both levels with the slice's cell libraries, as
# flat timing does, and is rerun only when an input has changed. The query
# runs as a plain make, so that make -n does not start the sessions.
HANDOFF_SETTINGS = MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/pqe_slice/config.mk WORK_HOME=$(HANDOFF_WORK)/orfs
HANDOFF_LIBRARIES = variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
  libs="$$($(HANDOFF_SETTINGS) print-$$variable | sed -n "s/^$$variable: //p")"
HANDOFF_LIBERTY = $(PYTHON) tests/handoff/liberty.py --liberty $(HANDOFF_DIR)/pqe_engine_$$corner.lib \
  --corner $$corner --netlists $(HANDOFF_NETLISTS) --spef $(HANDOFF_SPEF) --slice-spef $(HANDOFF_SLICE_SPEF) \
  --sdc $(HANDOFF_SDC) --libs "$$libs" --work $(HANDOFF_WORK)

.PHONY: handoff-check handoff-check-selftest

# Every part runs, and the target fails at the end if any of them failed.
handoff-check:
	@status=0; \
	$(HANDOFF_ABSTRACT) --out $(HANDOFF_WORK)/abstract || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo; $(HANDOFF_LIBRARIES); \
	  $(HANDOFF_LIBERTY) check || status=1; \
	done; \
	echo; \
	if [ $$status = 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; exit 1; fi

# Each case in tests/cases/handoff_abstract_* and handoff_liberty_* is applied
# to a copy of the good view and must fail on what its '# expect:' lines name,
# in words that the good view does not give. The Liberty cases are compared
# with the flat figures at SS.
handoff-check-selftest:
	@status=0; \
	$(HANDOFF_ABSTRACT) --out $(HANDOFF_WORK)/selftest --selftest \
	  --cases $(wildcard tests/cases/handoff_abstract_*) || status=1; \
	echo; corner=slow; $(HANDOFF_LIBRARIES); \
	$(HANDOFF_LIBERTY) selftest --cases $(wildcard tests/cases/handoff_liberty_*) || status=1; \
	echo; \
	if [ $$status = 0 ]; then echo "handoff-check-selftest: PASS"; else echo "handoff-check-selftest: FAIL"; exit 1; fi

EXTRA_TARGETS += handoff-check handoff-check-selftest
