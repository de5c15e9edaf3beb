# final netlists
POWER_SLICE_NETLIST ?= build/pqe_slice/results/asap7/pqe_slice/base/6_final.v
POWER_ENGINE_NETLIST ?= build/pqe_engine/results/asap7/pqe_engine/base/6_final.v
POWER_SLICE_SPEF ?= build/pqe_slice/results/asap7/pqe_slice/base/6_final.spef
POWER_ENGINE_SPEF ?= build/pqe_engine/results/asap7/pqe_engine/base/6_final.spef
POWER_WORK = build/power
POWER_STA = sta -no_init -no_splash -exit

VT_LIMIT_PCT = 35
IDLE_LIMIT_PCT = 15

# The slice's flow settings name the typical libraries of all three Vt
# flavours and the SRAMs' views.
power_libraries = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/pqe_slice/config.mk WORK_HOME=$(POWER_WORK)/orfs print-$(1) | sed -n 's/^$(1): //p')
POWER_LIBRARIES = cells="$(call power_libraries,TC_NLDM_LIB_FILES)"; \
  macros="$(call power_libraries,ADDITIONAL_LIBS)"; \
  test -n "$$cells" -a -n "$$macros" || { echo "FAIL no typical libraries from the slice's flow settings"; exit 1; }

# threshold voltages
# Each level counts its own logic cells, so the engine leaves its slices out.
VT_SHARE = VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(POWER_STA) scripts/vt_share.tcl

.PHONY: vt-share vt-share-selftest
vt-share:
	@mkdir -p $(POWER_WORK); $(POWER_LIBRARIES); status=0; \
	VT_LIBERTY="$$cells $$macros" VT_TOP=pqe_slice VT_NETLIST=$(POWER_SLICE_NETLIST) \
	  $(VT_SHARE) > $(POWER_WORK)/vt_pqe_slice.log 2>&1 || status=1; \
	cat $(POWER_WORK)/vt_pqe_slice.log; \
	VT_LIBERTY="$$cells $$macros" VT_TOP=pqe_engine VT_NETLIST=$(POWER_ENGINE_NETLIST) VT_BLOCKS=pqe_slice \
	  $(VT_SHARE) > $(POWER_WORK)/vt_pqe_engine.log 2>&1 || status=1; \
	cat $(POWER_WORK)/vt_pqe_engine.log; \
	exit $$status

# Every case in tests/cases/vt_share_* must fail for the reason that its
# 'expect:' line names. The clean fixture must pass first.
vt-share-selftest:
	@mkdir -p $(POWER_WORK)/selftest; $(POWER_LIBRARIES); \
	VT_LIBERTY="$$cells $$macros" VT_TOP=power_fixture VT_NETLIST=tests/cases/power_fixture/fixture.v \
	  $(VT_SHARE) > $(POWER_WORK)/selftest/vt_fixture.log 2>&1 || \
	  { cat $(POWER_WORK)/selftest/vt_fixture.log; echo "the clean fixture failed"; exit 1; }; \
	cases=$$(ls tests/cases/vt_share_*.v); test -n "$$cases"; \
	for case in $$cases; do \
	  expect=$$(sed -n 's/^\/\/ expect: //p' $$case); test -n "$$expect"; \
	  log=$(POWER_WORK)/selftest/$$(basename $$case .v).log; \
	  if VT_LIBERTY="$$cells $$macros" VT_TOP=pqe_slice VT_NETLIST=$$case $(VT_SHARE) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL .*$$expect" $$log || { cat $$log; echo "$$case: failed without a FAIL on '$$expect'"; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

# idle power
# The gate-level engine runs the bench's workload once for each window.
# Idle is the bench's stretch after the workload with the clock running, and
# full load is the whole workload.
POWER_DESIGN = designs/pqe_engine.json
POWER_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')
POWER_RUN_ARGS = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(POWER_DESIGN)")); \
  print(next(args for args in design["bench"]["plusargs"] if "test=workload" in args), \
  "+period_ns=%s" % design["clocks"][0]["period_ns"])')
POWER_MACRO_MODELS = $(wildcard tb/macros/*.sv)
POWER_SIM = $(POWER_WORK)/sim/pqe_power_sim
POWER_WINDOWS = idle workload

$(POWER_WORK)/cells.v: tests/power/cell_models.py
	@mkdir -p $(@D); $(POWER_LIBRARIES); $(PYTHON) tests/power/cell_models.py --out $@ $$cells

# Netlist nets are named _123_, which the trace leaves out unless told.
$(POWER_SIM): $(POWER_WORK)/cells.v $(POWER_SLICE_NETLIST) $(POWER_ENGINE_NETLIST) \
    tests/power/pqe_power_tb.sv tests/power/trace.vlt $(POWER_BENCH_FILES) $(POWER_MACRO_MODELS)
	rm -rf $(POWER_WORK)/sim
	mkdir -p $(POWER_WORK)/sim
	verilator --binary --timing --trace-vcd --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Itb --top-module pqe_power_tb --timescale 1ns/1ps \
	  tests/power/trace.vlt $(POWER_BENCH_FILES) tests/power/pqe_power_tb.sv $(POWER_ENGINE_NETLIST) $(POWER_SLICE_NETLIST) \
	  $(POWER_MACRO_MODELS) $(POWER_WORK)/cells.v -Mdir $(POWER_WORK)/sim/obj -o ../pqe_power_sim \
	  > $(POWER_WORK)/sim/build.log 2>&1 || { tail -20 $(POWER_WORK)/sim/build.log; exit 1; }

$(addprefix $(POWER_WORK)/,$(addsuffix .vcd,$(POWER_WINDOWS))): $(POWER_WORK)/%.vcd: $(POWER_SIM)
	rm -f $@ $@.part
	$(POWER_SIM) $(POWER_RUN_ARGS) +power_window=$* +power_vcd=$@.part > $(POWER_WORK)/$*.log 2>&1
	mv $@.part $@

POWER_CHECK = POWER_SCOPE=pqe_power_tb/bench/dut POWER_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
  $(POWER_STA) scripts/idle_power.tcl

.PHONY: idle-power idle-power-selftest
idle-power: $(addprefix $(POWER_WORK)/,$(addsuffix .vcd,$(POWER_WINDOWS)))
	@$(POWER_LIBRARIES); \
	POWER_LIBERTY="$$cells $$macros" POWER_NETLISTS="$(POWER_SLICE_NETLIST) $(POWER_ENGINE_NETLIST)" \
	  POWER_TOP=pqe_engine POWER_BLOCK=pqe_slice POWER_SDC=constraints/pqe_engine_func.sdc \
	  POWER_SPEF=$(POWER_ENGINE_SPEF) POWER_BLOCK_SPEF=$(POWER_SLICE_SPEF) \
	  POWER_IDLE_VCD=$(POWER_WORK)/idle.vcd POWER_IDLE_LOG=$(POWER_WORK)/idle.log \
	  POWER_LOAD_VCD=$(POWER_WORK)/workload.vcd POWER_LOAD_LOG=$(POWER_WORK)/workload.log \
	  POWER_REPORTS=$(POWER_WORK)/reports $(POWER_CHECK) > $(POWER_WORK)/idle_power.log 2>&1; \
	status=$$?; cat $(POWER_WORK)/idle_power.log; exit $$status

# Every case in tests/cases/idle_power_* replaces one input of the clean
# fixture, a .vcd the idle window and a .log the full-load run's log, and
# must fail for the reason that its 'expect:' line names.
POWER_FIXTURE = tests/cases/power_fixture
POWER_FIXTURE_CHECK = POWER_NETLISTS=$(POWER_FIXTURE)/fixture.v POWER_TOP=power_fixture \
  POWER_SDC=$(POWER_FIXTURE)/fixture.sdc POWER_SCOPE=fixture_tb/dut POWER_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
  POWER_IDLE_LOG=$(POWER_FIXTURE)/fixture_idle.log POWER_LOAD_VCD=$(POWER_FIXTURE)/fixture_load.vcd \
  POWER_REPORTS=$(POWER_WORK)/selftest/reports $(POWER_STA) scripts/idle_power.tcl

idle-power-selftest:
	@mkdir -p $(POWER_WORK)/selftest; $(POWER_LIBRARIES); \
	POWER_LIBERTY="$$cells" POWER_IDLE_VCD=$(POWER_FIXTURE)/fixture_idle.vcd \
	  POWER_LOAD_LOG=$(POWER_FIXTURE)/fixture_load.log $(POWER_FIXTURE_CHECK) \
	  > $(POWER_WORK)/selftest/power_fixture.log 2>&1 || \
	  { cat $(POWER_WORK)/selftest/power_fixture.log; echo "the clean fixture failed"; exit 1; }; \
	cases=$$(ls tests/cases/idle_power_*); test -n "$$cases"; \
	for case in $$cases; do \
	  expect=$$(sed -n 's/^ *expect: //p' $$case); test -n "$$expect"; \
	  idle=$(POWER_FIXTURE)/fixture_idle.vcd; load=$(POWER_FIXTURE)/fixture_load.log; \
	  case $$case in *.vcd) idle=$$case ;; *.log) load=$$case ;; *) echo "$$case: unknown kind"; exit 1 ;; esac; \
	  log=$(POWER_WORK)/selftest/$$(basename $$case).log; \
	  if POWER_LIBERTY="$$cells" POWER_IDLE_VCD=$$idle POWER_LOAD_LOG=$$load $(POWER_FIXTURE_CHECK) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL .*$$expect" $$log || { cat $$log; echo "$$case: failed without a FAIL on '$$expect'"; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

EXTRA_TARGETS += vt-share vt-share-selftest idle-power idle-power-selftest
