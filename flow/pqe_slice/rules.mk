$(eval $(call block_rules,pqe_slice))

# The platform sets DONT_USE_CELLS itself, so only the command line can change
# it. The platform's *xp* is spelt out by first letter so that the HB delay
# cells stay free for hold repair.
pqe_slice_ORFS_ARGS = DONT_USE_CELLS='*x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*'

# floorplan check
CHECK_FLOORPLAN = $(pqe_slice_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
  LOG_DIR=$(pqe_slice_WORK)/checks CHECK_ODB=$(pqe_slice_RESULTS)/3_place.odb \
  CHECK_SETTINGS=flow/pqe_slice/setup.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: pqe_slice-place
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan

# Every case in tests/cases/floorplan_* must fail, and for the reason that its
# first line names. The clean database must pass first.
check-floorplan-selftest: pqe_slice-place
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan
	@set -e; cases=$$(ls tests/cases/floorplan_*.tcl); test -n "$$cases"; \
	for case in $$cases; do \
	  kind=$$(sed -n 's/^# kind: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$kind" -a -n "$$expect"; \
	  if [ "$$kind" = settings ]; then extra="CHECK_SETTINGS=flow/pqe_slice/setup.tcl $$case"; \
	  else extra="CHECK_EDIT=$$case"; fi; \
	  stem=selftest_$$(basename $$case .tcl); \
	  if $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=$$stem "$$extra" > /dev/null 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL .*$$expect" $(pqe_slice_WORK)/checks/$$stem.log || \
	    { echo "$$case: failed without a FAIL on $$expect"; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

EXTRA_TARGETS += check-floorplan check-floorplan-selftest

# flow checks
# Every case in tests/cases/flow_* applies one fault to the placed slice in a
# mode session, and the flow's checks must stop on it: a mode or SDC case by an
# error of the check, a log case by the log scan.
FLOW_CASE = $(pqe_slice_ORFS) run RUN_SCRIPT=flow/lib/check_mode.tcl MODE_NAME=case \
  MODE_ODB=$(pqe_slice_RESULTS)/3_place.odb MODE_SDC=constraints/pqe_slice_func.sdc

.PHONY: flow-checks-selftest
flow-checks-selftest: pqe_slice-place
	@set -e; cases=$$(ls tests/cases/flow_*.tcl); test -n "$$cases"; \
	for case in $$cases; do \
	  kind=$$(sed -n 's/^# kind: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$kind" -a -n "$$expect"; \
	  stem=$$(basename $$case .tcl); \
	  folder=$(pqe_slice_WORK)/selftest/$$stem; \
	  rm -rf $$folder; \
	  if [ "$$kind" = log ]; then \
	    $(FLOW_CASE) LOG_DIR=$$folder RUN_LOG_NAME_STEM=$$stem MODE_CASE=$$case > /dev/null 2>&1 || \
	      { echo "$$case: the session itself failed"; exit 1; }; \
	    if $(PYTHON) flow/lib/check_logs.py $$folder > $$folder/scan.txt 2>&1; then \
	      echo "$$case: the log scan passed a bad input"; exit 1; fi; \
	    grep -q "$$expect" $$folder/scan.txt || { echo "$$case: the log scan failed without '$$expect'"; exit 1; }; \
	  else \
	    sdc=$$(sed -n 's/^# sdc: //p' $$case); \
	    if $(FLOW_CASE) LOG_DIR=$$folder RUN_LOG_NAME_STEM=$$stem MODE_CASE=$$case \
	      $${sdc:+MODE_SDC=$$sdc} > /dev/null 2>&1; then \
	      echo "$$case: the flow passed a bad input"; exit 1; fi; \
	    grep -q "$$expect" $$folder/$$stem.log || { echo "$$case: failed without '$$expect'"; exit 1; }; \
	  fi; \
	  echo "$$case: stopped as expected ($$expect)"; \
	done

# continuous integration: synthesis, floorplan and placement from scratch,
# with every flow check, both modes and the floorplan check
.PHONY: ci-place
ci-place:
	$(MAKE) pqe_slice-clean
	$(MAKE) pqe_slice-place
	$(MAKE) pqe_slice-modes
	$(MAKE) check-floorplan

EXTRA_TARGETS += flow-checks-selftest ci-place
