$(eval $(call block_rules,pqe_engine))

# The platform sets DONT_USE_CELLS itself, so the scan-less DFFHQx4 is barred on
# the command line. The platform's *xp* is spelt out by first letter so that
# the HB delay cells stay free for hold repair. MODE_CASE holds the clock gates
# open for the mode checks.
pqe_engine_ORFS_ARGS = DONT_USE_CELLS='*x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  MODE_CASE=flow/pqe_engine/mode_case.tcl

# slice views
# The engine times each slice by an abstract and a Liberty model written from
# the slice's latest database, one corner to a session, so that no corner
# takes another's clock-to-output.
SLICE_RESULTS = build/pqe_slice/results/asap7/pqe_slice/base
SLICE_VIEWS_DIR = build/pqe_slice/views
SLICE_VIEW_CORNERS = slow typical fast
SLICE_DATABASE = $(firstword $(wildcard $(addprefix $(SLICE_RESULTS)/, \
  6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
SLICE_VIEWS = $(SLICE_VIEWS_DIR)/pqe_slice.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS_DIR)/pqe_slice_$(corner).lib)

$(SLICE_VIEWS_DIR)/pqe_slice_%.lib: $(SLICE_DATABASE) constraints/pqe_slice_func.sdc flow/pqe_engine/slice_views.tcl
	@test -n "$(SLICE_DATABASE)" || { echo "no pqe_slice database in $(SLICE_RESULTS): run make pqe_slice-floorplan or later first"; exit 1; }
	mkdir -p $(@D)/logs
	$(pqe_slice_ORFS) run RUN_SCRIPT=flow/pqe_engine/slice_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  LOG_DIR=$(@D)/logs VIEW_CORNER=$* VIEWS_DIR=$(@D) SLICE_ODB=$(SLICE_DATABASE) \
	  SLICE_SDC=constraints/pqe_slice_func.sdc
	$(PYTHON) flow/lib/check_logs.py $(@D)/logs
	test -s $@

$(SLICE_VIEWS_DIR)/pqe_slice.lef: $(SLICE_VIEWS_DIR)/pqe_slice_slow.lib
	test -s $@

.PHONY: pqe_slice-views
pqe_slice-views: $(SLICE_VIEWS)

# Views that are missing are written before synthesis. Existing ones are
# renewed only by pqe_slice-views, so that a slice run in progress does not
# restart the engine, and ORFS then redoes the stages that read them.
build/pqe_engine/synth.stamp: | $(SLICE_VIEWS)

EXTRA_TARGETS += pqe_slice-views

# placement density picture, in which the spine's cells stay visible at a small size
.PHONY: pqe_engine-density
pqe_engine-density: pqe_engine-place
	mkdir -p runs
	$(pqe_engine_ORFS) run RUN_SCRIPT=flow/pqe_engine/image.tcl RUN_LOG_NAME_STEM=density \
	  IMAGE_ODB=3_place.odb IMAGE_SDC=3_place.sdc IMAGE_WIDTH=640 IMAGE_FILE=runs/pqe_engine_density.png
	test -s runs/pqe_engine_density.png

EXTRA_TARGETS += pqe_engine-density

# supply feed points for the sign-off IR analysis, from the engine's grid
.PHONY: pqe_engine-bumps
pqe_engine-bumps: pqe_engine-floorplan
	$(pqe_engine_ORFS) run RUN_SCRIPT=flow/pqe_engine/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  LOG_DIR=$(pqe_engine_WORK)/bumps BUMPS_ODB=$(pqe_engine_RESULTS)/2_floorplan.odb \
	  BUMPS_FILE=signoff/pqe_engine_power.toml
	$(PYTHON) flow/lib/check_logs.py $(pqe_engine_WORK)/bumps

EXTRA_TARGETS += pqe_engine-bumps

# hand-off views of the engine: GDS, LEF, Liberty at every corner, netlist,
# SPEF, and the SDC of each mode, from its final database
ENGINE_HANDOFF = $(pqe_engine_WORK)/handoff
ENGINE_HANDOFF_CORNERS = slow typical fast

.PHONY: pqe_engine-handoff
pqe_engine-handoff: pqe_engine-final
	mkdir -p $(ENGINE_HANDOFF)/logs
	$(pqe_engine_ORFS) run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views \
	  LOG_DIR=$(ENGINE_HANDOFF)/logs VIEW_CORNER=slow VIEWS_DIR=$(ENGINE_HANDOFF) \
	  VIEW_ODB=$(pqe_engine_RESULTS)/6_final.odb VIEW_SPEF=$(pqe_engine_RESULTS)/6_final.spef \
	  VIEW_SDC=constraints/pqe_engine_func.sdc VIEW_EXTRA_LIBS_SLOW=$(SLICE_VIEWS_DIR)/pqe_slice_slow.lib
	@set -e; for corner in $(ENGINE_HANDOFF_CORNERS); do \
	  $(ENGINE_LIBERTY_LIBRARIES); \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_SDC=constraints/pqe_engine_func.sdc \
	    VIEW_NETLISTS="$(SLICE_RESULTS)/6_final.v $(pqe_engine_RESULTS)/6_final.v" \
	    VIEW_SPEF=$(pqe_engine_RESULTS)/6_final.spef VIEW_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    VIEW_LIBERTY=$(ENGINE_HANDOFF)/pqe_engine_$$corner.lib \
	    sta -no_init -no_splash -threads 1 -exit flow/pqe_engine/flat_liberty.tcl \
	    > $(ENGINE_HANDOFF)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(ENGINE_HANDOFF)/logs/liberty_$$corner.log; exit 1; }; \
	done
	@set -e; for mode in $(pqe_engine_MODES); do \
	  $(pqe_engine_ORFS) run RUN_SCRIPT=flow/lib/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    LOG_DIR=$(ENGINE_HANDOFF)/logs VIEW_MODE=$$mode VIEWS_DIR=$(ENGINE_HANDOFF) \
	    VIEW_ODB=$(pqe_engine_RESULTS)/6_final.odb VIEW_SPEF=$(pqe_engine_RESULTS)/6_final.spef \
	    VIEW_SDC=constraints/pqe_engine_$$mode.sdc VIEW_EXTRA_LIBS_SLOW=$(SLICE_VIEWS_DIR)/pqe_slice_slow.lib; \
	done
	cp $(pqe_engine_RESULTS)/6_final.gds $(ENGINE_HANDOFF)/pqe_engine.gds
	$(PYTHON) flow/lib/check_logs.py $(ENGINE_HANDOFF)/logs
	@for view in pqe_engine.gds pqe_engine.lef pqe_engine.v pqe_engine.spef pqe_engine.sdc \
	  $(foreach mode,$(pqe_engine_MODES),pqe_engine_$(mode).sdc) \
	  $(foreach corner,$(ENGINE_HANDOFF_CORNERS),pqe_engine_$(corner).lib); do \
	  test -s $(ENGINE_HANDOFF)/$$view || { echo "missing view $$view"; exit 1; }; done

EXTRA_TARGETS += pqe_engine-handoff

# The flat session for the engine's Liberty reads the slice's cell libraries
# at each corner, with the SRAMs' views. The query runs as a plain make, so
# that make -n does not start the sessions.
ENGINE_LIBERTY_SETTINGS = MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/pqe_slice/config.mk WORK_HOME=$(ENGINE_HANDOFF)/orfs
ENGINE_LIBERTY_LIBRARIES = variable=$$(case $$corner in slow) echo WC;; typical) echo TC;; fast) echo BC;; esac)_NLDM_LIB_FILES; \
  libs="$$($(ENGINE_LIBERTY_SETTINGS) print-$$variable | sed -n "s/^$$variable: //p") \
  $$($(ENGINE_LIBERTY_SETTINGS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
  test -n "$$libs" || { echo "no $$corner libraries"; exit 1; }
