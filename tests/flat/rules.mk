# flat timing
# One sta session for each mode and corner reads both levels' final netlists,
# links the engine flat with every slice in place, and reads the engine's
# parasitics and the slice's into each instance.
FLAT_TOP ?= pqe_engine
FLAT_SLICE_NETLIST ?= build/pqe_slice/results/asap7/pqe_slice/base/6_final.v
FLAT_SLICE_SPEF ?= build/pqe_slice/results/asap7/pqe_slice/base/6_final.spef
FLAT_ENGINE_NETLIST ?= build/pqe_engine/results/asap7/pqe_engine/base/6_final.v
FLAT_ENGINE_SPEF ?= build/pqe_engine/results/asap7/pqe_engine/base/6_final.spef
FLAT_WORK = build/flat
# names of the layouts for the record, such as "slice layout R5 and engine layout E7"
FLAT_LAYOUTS ?=

ifeq ($(FLAT_TOP),pqe_engine)
FLAT_DESIGN = --top pqe_engine --netlists $(FLAT_SLICE_NETLIST) $(FLAT_ENGINE_NETLIST) \
  --spef $(FLAT_ENGINE_SPEF) --slice-spef $(FLAT_SLICE_SPEF) --sdc 'constraints/pqe_engine_{mode}.sdc'
FLAT_RECORD ?= runs/flat_timing
else
FLAT_DESIGN = --top $(FLAT_TOP) --netlists $(FLAT_SLICE_NETLIST) \
  --spef $(FLAT_SLICE_SPEF) --sdc 'constraints/$(FLAT_TOP)_{mode}.sdc'
FLAT_RECORD ?= $(FLAT_WORK)/$(FLAT_TOP)/record
endif

# The slice's flow settings name the libraries that both levels use: the
# platform's slow or fast cells in all three Vt flavours and the SRAMs' views.
# The query runs as a plain make, so that make -n does not start the sessions.
FLAT_SETTINGS = MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/pqe_slice/config.mk WORK_HOME=$(FLAT_WORK)/orfs
FLAT_LIBRARIES = slow="$$($(FLAT_SETTINGS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
  fast="$$($(FLAT_SETTINGS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@$(FLAT_LIBRARIES); \
	$(FLAT_TIMING) run $(FLAT_DESIGN) --libs-slow "$$slow" --libs-fast "$$fast" \
	  --out $(FLAT_WORK)/$(FLAT_TOP) --record $(FLAT_RECORD) $(if $(FLAT_LAYOUTS),--layouts "$(FLAT_LAYOUTS)")

# Every case in tests/cases/flat_* must fail in a func session at the slow
# corner, for the reason that its '# expect:' line names and in words that the
# clean session does not give.
flat-timing-selftest:
	@$(FLAT_LIBRARIES); \
	$(FLAT_TIMING) selftest $(FLAT_DESIGN) --libs-slow "$$slow" --libs-fast "$$fast" \
	  --out $(FLAT_WORK)/selftest/$(FLAT_TOP) --cases 'tests/cases/flat_*.tcl'

EXTRA_TARGETS += flat-timing flat-timing-selftest
