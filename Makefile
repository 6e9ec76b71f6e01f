# Velveteen-QER build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
include flow/common/platform.mk
include tools/tools.mk

BUILD = build
FLOW_DIR = flow
RTL = rtl/qer_pkg.sv $(filter-out rtl/qer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC ?= constraints/qer_slice_func.sdc
TOP_SDC ?= constraints/qer_top_func.sdc
SLICE_SDC_FILES = $(wildcard constraints/qer_slice_*.sdc)
TOP_SDC_FILES = $(wildcard constraints/qer_top_*.sdc)

SLICE = $(BUILD)/qer_slice
TOP = $(BUILD)/qer_top

export FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE

.PHONY: all slice top synth floorplan place abstract ci-slice-place check-top-place clean-slice clean-top
all: slice top
SLICE_VIEWS = $(SLICE)/qer_slice.lef $(SLICE)/qer_slice_slow.lib $(SLICE)/qer_slice_typical.lib $(SLICE)/qer_slice_fast.lib
slice: $(SLICE)/final.gds $(SLICE_VIEWS)
TOP_VIEWS = $(TOP)/qer_top.lef $(TOP)/qer_top_slow.lib $(TOP)/qer_top_typical.lib $(TOP)/qer_top_fast.lib
top: $(TOP)/final.gds $(TOP)/final.png $(TOP_VIEWS)
synth: $(SLICE)/synth.v $(TOP)/synth.v
floorplan: $(SLICE)/floorplan.odb $(TOP)/floorplan.odb
place: $(SLICE)/place.odb $(TOP)/place.odb
abstract: $(SLICE_VIEWS)

# Content stamps
# A stage's stamp changes only when the content of its inputs or of the make variables that steer it
# changes, so a touched but unchanged file reruns nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(sort $(1)); do sha256sum "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef
.PHONY: FORCE
FORCE:

# Slice synthesis
$(SLICE)/synth.inputs: FORCE
	$(call content_stamp,$(RTL) $(SLICE_SDC) $(SLICE_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk,$(LIBS_SS) $(DONT_USE))

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	@mkdir -p $(SLICE)/synth
	SYNTH_TOP=qer_slice SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_LIBS="$(LIBS_SS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(SLICE)/synth SYNTH_THREADS=$(THREADS) \
	$(call SYNTH_RUN,$(SLICE)/synth) > $(SLICE)/synth/synth.log 2>&1 || { tail -30 $(SLICE)/synth/synth.log; exit 1; }
	cp $(SLICE)/synth/synth.v $@
	@grep -E "FLOW-040|FLOW-042" $(SLICE)/synth/synth.log || true

# Slice layout stages
SLICE_ENV = TOP=qer_slice SDC=$(SLICE_SDC) OUT=$(SLICE)

$(SLICE)/floorplan.inputs: FORCE $(SLICE)/synth.v
	$(call content_stamp,$(SLICE)/synth.v $(SLICE_SDC) $(SLICE_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/floorplan.tcl flow/slice/power.tcl flow/common/*.tcl),$(LIBS_SS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(SLICE_ENV) LIBS="$(LIBS_SS)" NETLIST=$(SLICE)/synth.v $(call PNR_RUN,flow/slice/floorplan.tcl,$(SLICE)/floorplan)

$(SLICE)/place.inputs: FORCE $(SLICE)/floorplan.odb
	$(call content_stamp,$(SLICE)/floorplan.odb $(SLICE_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/place.tcl flow/common/*.tcl),$(LIBS_SS))

$(SLICE)/place.odb: $(SLICE)/place.inputs
	$(SLICE_ENV) LIBS="$(LIBS_SS)" $(call PNR_RUN,flow/slice/place.tcl,$(SLICE)/place)

# Slice clock tree, routing and final database, at the slow and fast corners together
SLICE_CORNERS = LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)"

$(SLICE)/cts.inputs: FORCE $(SLICE)/place.odb
	$(call content_stamp,$(SLICE)/place.odb $(SLICE_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/cts.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(SLICE)/cts.odb: $(SLICE)/cts.inputs
	$(SLICE_ENV) $(SLICE_CORNERS) $(call PNR_RUN,flow/slice/cts.tcl,$(SLICE)/cts)

$(SLICE)/grt.inputs: FORCE $(SLICE)/cts.odb
	$(call content_stamp,$(SLICE)/cts.odb $(SLICE_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/grt.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(SLICE)/grt.odb: $(SLICE)/grt.inputs
	$(SLICE_ENV) $(SLICE_CORNERS) $(call PNR_RUN,flow/slice/grt.tcl,$(SLICE)/grt)

$(SLICE)/route.inputs: FORCE $(SLICE)/grt.odb
	$(call content_stamp,$(SLICE)/grt.odb $(wildcard flow/slice/settings.tcl flow/slice/route.tcl),)

$(SLICE)/route.odb: $(SLICE)/route.inputs
	$(SLICE_ENV) $(SLICE_CORNERS) $(call PNR_RUN,flow/slice/route.tcl,$(SLICE)/route)

$(SLICE)/final.inputs: FORCE $(SLICE)/route.odb
	$(call content_stamp,$(SLICE)/route.odb $(SLICE_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/final.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(SLICE)/final.odb: $(SLICE)/final.inputs
	$(SLICE_ENV) $(SLICE_CORNERS) $(call PNR_RUN,flow/slice/final.tcl,$(SLICE)/final)

$(SLICE)/final.def: $(SLICE)/final.odb ;
$(SLICE)/final.spef: $(SLICE)/final.odb ;

# Slice GDS, the routed DEF with the cells' and memories' layouts
PYTHON_EXE ?= python3
$(SLICE)/final.gds: $(SLICE)/final.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(SLICE)/final.def --top qer_slice --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty $(EMPTY_CELLS) \
	  --out $@ > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }
	@tail -3 $(SLICE)/gds.log

# Slice views, one corner a session
$(SLICE)/abstract.inputs: FORCE $(SLICE)/final.odb
	$(call content_stamp,$(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/abstract.tcl flow/common/*.tcl),)

$(SLICE)/qer_slice_slow.lib: $(SLICE)/abstract.inputs
	$(SLICE_ENV) LIBS="$(LIBS_SS)" CORNER=slow $(call PNR_RUN,flow/slice/abstract.tcl,$(SLICE)/abstract_slow)

$(SLICE)/qer_slice_typical.lib: $(SLICE)/abstract.inputs
	$(SLICE_ENV) LIBS="$(LIBS_TT)" CORNER=typical $(call PNR_RUN,flow/slice/abstract.tcl,$(SLICE)/abstract_typical)

$(SLICE)/qer_slice_fast.lib: $(SLICE)/abstract.inputs
	$(SLICE_ENV) LIBS="$(LIBS_FF)" CORNER=fast $(call PNR_RUN,flow/slice/abstract.tcl,$(SLICE)/abstract_fast)

$(SLICE)/qer_slice.lef: $(SLICE)/qer_slice_slow.lib ;

# CI: the slice through global placement, then its placement checks
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro placement
# or an unconnected supply.
ci-slice-place:
	@start=$$(date +%s); rm -f $(SLICE)/check_place.log; \
	$(MAKE) --no-print-directory $(SLICE)/place.odb && \
	$(SLICE_ENV) LEVEL=slice LIBS="$(LIBS_SS)" $(call PNR_RUN,flow/common/check_place.tcl,$(SLICE)/check_place) \
	> /dev/null; status=$$?; grep "^check:" $(SLICE)/check_place.log; \
	echo "ci-slice-place: $$(( $$(date +%s) - start )) s"; exit $$status

clean-slice:
	rm -rf $(SLICE)/*.odb $(SLICE)/*.def $(SLICE)/*.inputs $(SLICE)/*.log

# Top synthesis
# The slice is a black box, timed by its slow view unless TOP_SLICE_LIB is emptied.
TOP_SLICE_LIB ?= $(SLICE)/qer_slice_slow.lib

$(TOP)/synth.inputs: FORCE $(TOP_SLICE_LIB)
	$(call content_stamp,$(RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(TOP_SLICE_LIB) tools/tools.mk flow/common/platform.mk,$(LIBS_SS) $(DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.inputs
	@mkdir -p $(TOP)/synth
	SYNTH_TOP=qer_top SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(LIBS_SS) $(TOP_SLICE_LIB)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX=qer_slice SYNTH_OUT=$(TOP)/synth SYNTH_THREADS=$(THREADS) \
	$(call SYNTH_RUN,$(TOP)/synth) > $(TOP)/synth/synth.log 2>&1 || { tail -30 $(TOP)/synth/synth.log; exit 1; }
	cp $(TOP)/synth/synth.v $@
	@grep -E "FLOW-040|FLOW-042" $(TOP)/synth/synth.log || true

# Top layout stages, on the slice's views
TOP_ENV = TOP=qer_top SDC=$(TOP_SDC) OUT=$(TOP) LIBS="$(LIBS_SS)" BLOCK_LEFS=$(SLICE)/qer_slice.lef BLOCK_LIBS=$(SLICE)/qer_slice_slow.lib
TOP_CORNERS = LIBS_FAST="$(LIBS_FF)" BLOCK_LIBS_FAST=$(SLICE)/qer_slice_fast.lib

$(TOP)/floorplan.inputs: FORCE $(TOP)/synth.v $(SLICE_VIEWS)
	$(call content_stamp,$(TOP)/synth.v $(SLICE_VIEWS) $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/floorplan.tcl flow/top/power.tcl flow/common/*.tcl),$(LIBS_SS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(call PNR_RUN,flow/top/floorplan.tcl,$(TOP)/floorplan)

$(TOP)/place.inputs: FORCE $(TOP)/floorplan.odb
	$(call content_stamp,$(TOP)/floorplan.odb $(SLICE_VIEWS) $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/place.tcl flow/common/*.tcl),$(LIBS_SS))

$(TOP)/place.odb: $(TOP)/place.inputs
	$(TOP_ENV) $(call PNR_RUN,flow/top/place.tcl,$(TOP)/place)

# Top clock tree, routing and final database, at the slow and fast corners together
$(TOP)/cts.inputs: FORCE $(TOP)/place.odb $(SLICE_VIEWS)
	$(call content_stamp,$(TOP)/place.odb $(SLICE_VIEWS) $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/cts.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(TOP)/cts.odb: $(TOP)/cts.inputs
	$(TOP_ENV) $(TOP_CORNERS) $(call PNR_RUN,flow/top/cts.tcl,$(TOP)/cts)

$(TOP)/grt.inputs: FORCE $(TOP)/cts.odb
	$(call content_stamp,$(TOP)/cts.odb $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/grt.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(TOP)/grt.odb: $(TOP)/grt.inputs
	$(TOP_ENV) $(TOP_CORNERS) $(call PNR_RUN,flow/top/grt.tcl,$(TOP)/grt)

$(TOP)/route.inputs: FORCE $(TOP)/grt.odb
	$(call content_stamp,$(TOP)/grt.odb $(wildcard flow/top/settings.tcl flow/top/route.tcl),)

$(TOP)/route.odb: $(TOP)/route.inputs
	$(TOP_ENV) $(TOP_CORNERS) $(call PNR_RUN,flow/top/route.tcl,$(TOP)/route)

# Closing ECO on the routed top: transitions, setup and hold repaired on extracted wires, and the
# changed nets routed again
$(TOP)/eco.inputs: FORCE $(TOP)/route.odb
	$(call content_stamp,$(TOP)/route.odb $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/eco.tcl flow/top/clock_balance.tcl flow/eco/*.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(TOP_ENV) $(TOP_CORNERS) $(call PNR_RUN,flow/top/eco.tcl,$(TOP)/eco)

$(TOP)/final.inputs: FORCE $(TOP)/eco.odb
	$(call content_stamp,$(TOP)/eco.odb $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/final.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(TOP)/final.odb: $(TOP)/final.inputs
	$(TOP_ENV) $(TOP_CORNERS) $(call PNR_RUN,flow/top/final.tcl,$(TOP)/final)

$(TOP)/final.def: $(TOP)/final.odb ;
$(TOP)/final.spef: $(TOP)/final.odb ;

# Top views for the chip, one corner a session
$(TOP)/abstract.inputs: FORCE $(TOP)/final.odb
	$(call content_stamp,$(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/abstract.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TOP)/qer_top_slow.lib: $(TOP)/abstract.inputs
	$(TOP_ENV) CORNER=slow $(call PNR_RUN,flow/top/abstract.tcl,$(TOP)/abstract_slow)

$(TOP)/qer_top_typical.lib: $(TOP)/abstract.inputs
	$(TOP_ENV) LIBS="$(LIBS_TT)" BLOCK_LIBS=$(SLICE)/qer_slice_typical.lib CORNER=typical \
	  $(call PNR_RUN,flow/top/abstract.tcl,$(TOP)/abstract_typical)

$(TOP)/qer_top_fast.lib: $(TOP)/abstract.inputs
	$(TOP_ENV) LIBS="$(LIBS_FF)" BLOCK_LIBS=$(SLICE)/qer_slice_fast.lib CORNER=fast \
	  $(call PNR_RUN,flow/top/abstract.tcl,$(TOP)/abstract_fast)

$(TOP)/qer_top.lef: $(TOP)/qer_top_slow.lib ;

# Hand-off views of both revisions, a folder for each revision and level: the routed database, GDS, LEF, Liberty
# at three corners, netlist, SPEF and SDC
# B0's constraints read A0's from the folder above them, so they go into a b0 folder beside A0's. A view that
# is missing fails the hand-off once everything else has been gathered.
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: slice top slice-b0 top-b0 b0-views
	@status=0; rm -rf $(HANDOFF); \
	for revision in a0 b0; do for level in qer_slice qer_top; do \
	  built=$(BUILD)/$$level; [ $$revision = b0 ] && built=$(BUILD)/$${level}_b0; \
	  out=$(HANDOFF)/$$revision/$$level; \
	  mkdir -p $$out; \
	  { cp $$built/final.odb $$out/$$level.odb && cp $$built/final.gds $$out/$$level.gds && cp $$built/final.v $$out/$$level.v \
	    && cp $$built/final.spef $$out/$$level.spef && cp constraints/$${level}_*.sdc $$out/; } || status=1; \
	  if [ $$revision = b0 ]; then mkdir -p $$out/b0; cp constraints/b0/$${level}_b0_*.sdc $$out/b0/ || status=1; fi; \
	  for view in $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	    if [ -f $$built/$$view ]; then cp $$built/$$view $$out/ || status=1; \
	    else echo "handoff: $$revision $$level has no $$view in $$built"; status=1; fi; \
	  done; \
	  echo "handoff: $$revision $$level in $$out"; \
	done; done; exit $$status

# Top GDS, with the slices' own GDS
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP)/final.def --top qer_top --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE)/qer_slice.lef --gds $(CELL_GDS) $(SLICE)/final.gds \
	  --allow-empty $(EMPTY_CELLS) --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	@tail -3 $(TOP)/gds.log

# Picture of the routed top
$(TOP)/final.png: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen OUT=$(TOP) STAGE=final PICTURE_RESOLUTION=0.8 BLOCK_LEFS=$(SLICE)/qer_slice.lef $(PIN) openroad -no_splash -exit flow/common/final_picture.tcl > $(TOP)/final_picture.log 2>&1

# Picture of the top's merged GDS, with the memories drawn as their LEF outlines (they have no layout)
.PHONY: gds-picture
gds-picture: $(TOP)/final_gds.png
$(TOP)/final_gds.png: $(TOP)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py --gds $(TOP)/final.gds --top qer_top --lef $(MACRO_LEFS) \
	  --outline $(EMPTY_CELLS) --out $@ --width 1600

# Picture of the placed top
$(TOP)/place.png: $(TOP)/place.odb
	QT_QPA_PLATFORM=offscreen OUT=$(TOP) PICTURE_RESOLUTION=0.6 BLOCK_LEFS=$(SLICE)/qer_slice.lef $(PIN) openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1

# Placement checks of the top, as CI makes them on the slice
check-top-place: $(TOP)/place.odb
	@$(TOP_ENV) LEVEL=top $(call PNR_RUN,flow/common/check_place.tcl,$(TOP)/check_place) > /dev/null; \
	status=$$?; grep "^check:" $(TOP)/check_place.log; exit $$status

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.inputs $(TOP)/*.log

# Continuous integration
# Three lanes run side by side: sign-off's source checks of each level (the top's with mutants), and the slice
# through global placement with its floorplan, scan and equivalence checks and the early constraint checks of
# both levels. Each step logs to $(CI_OUT)/STEP.log, and a failing step prints the end of its log.
CI_OUT = $(BUILD)/ci
CI_LANES = "ci-sources-top" "ci-sources-slice" "ci-slice-place ci-floorplan ci-equiv ci-early"

.PHONY: ci ci-lane ci-sources-top ci-sources-slice ci-floorplan ci-equiv ci-early
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.result; start=$$(date +%s); \
	for lane in $(CI_LANES); do $(MAKE) --no-print-directory ci-lane STEPS="$$lane" & done; wait; \
	passed=$$(cat $(CI_OUT)/*.result | grep -c '^passed'); failed=$$(cat $(CI_OUT)/*.result | grep -c '^FAILED'); \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

ci-lane:
	@for step in $(STEPS); do \
	  step_start=$$(date +%s); echo "ci: $$step started"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then result=passed; \
	  else result=FAILED; tail -40 $(CI_OUT)/$$step.log; fi; \
	  echo $$result > $(CI_OUT)/$$step.result; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - step_start )) s"; \
	done

ci-sources-top:
	signoff run signoff/qer_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/qer_top.sources

ci-sources-slice:
	signoff run signoff/qer_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/qer_slice.sources

ci-floorplan: $(SLICE)/place.odb
	python3 scripts/check_floorplan.py $(SLICE)/place.def
	python3 -m pytest -q tests/test_check_floorplan.py

ci-equiv: $(SLICE)/place.odb
	python3 tools/equiv.py --top qer_slice --odb $(SLICE)/place.odb --hints $(SLICE)/synth/stages \
	  --out $(CI_OUT)/qer_slice.equiv --libs "$(LIBS_SS)" --sources "$(RTL)"

ci-early: $(SLICE)/place.odb $(SLICE_VIEWS) $(TOP)/synth.v
	signoff run signoff/qer_slice.toml --early $(SLICE)/place.def --out $(CI_OUT)/qer_slice.early
	signoff run signoff/qer_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/qer_top.early

# ---------------------------------------------------------------------------------------------------------------------
# Project checks
# What the sign-off command does not measure, on each level's final database: layout and clock targets, flat timing
# across the hierarchy, a four-state reset simulation and a scan shift through every chain. Each check writes under
# $(CHECKS), reports its progress and fails on any miss, a missing file or a line that it cannot read.
CHECKS ?= $(BUILD)/checks
PYTHON ?= python3

.PHONY: signoff-scripts measure-targets measure-run flat-timing flat-timing-run four-state four-state-netlist \
	scan-shift scan-shift-slice scan-shift-top scan-shift-run test-signoff-scripts

signoff-scripts:
	@status=0; for check in measure-targets flat-timing four-state four-state-netlist scan-shift; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff-scripts: $$check FAILED"; }; \
	done; exit $$status

# Netlists and parasitics
# A level's last sign-off run gives them when it read the current layout, else the flow's own extraction of the
# final database does. Both come from one extraction model, which serves SS and FF alike.
SLICE_SIGNOFF ?= $(BUILD)/signoff/qer_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/qer_top
signoff_current = $(shell test -f $(1)/layout/final.v && test $(1)/layout/final.v -nt $(2) && echo yes)
SLICE_CURRENT := $(call signoff_current,$(SLICE_SIGNOFF),$(SLICE)/final.def)
TOP_CURRENT := $(call signoff_current,$(TOP_SIGNOFF),$(TOP)/final.def)
SLICE_NETLIST ?= $(if $(SLICE_CURRENT),$(SLICE_SIGNOFF)/layout/final.v,$(SLICE)/final.v)
TOP_NETLIST ?= $(if $(TOP_CURRENT),$(TOP_SIGNOFF)/layout/final.v,$(TOP)/final.v)
SLICE_SPEF_SS ?= $(if $(SLICE_CURRENT),$(SLICE_SIGNOFF)/parasitics/SS.spef,$(SLICE)/final.spef)
SLICE_SPEF_FF ?= $(if $(SLICE_CURRENT),$(SLICE_SIGNOFF)/parasitics/FF.spef,$(SLICE)/final.spef)
TOP_SPEF_SS ?= $(if $(TOP_CURRENT),$(TOP_SIGNOFF)/parasitics/SS.spef,$(TOP)/final.spef)
TOP_SPEF_FF ?= $(if $(TOP_CURRENT),$(TOP_SIGNOFF)/parasitics/FF.spef,$(TOP)/final.spef)
BLOCK_LIB_SS = $(SLICE)/qer_slice_slow.lib
BLOCK_LIB_FF = $(SLICE)/qer_slice_fast.lib

# Layout and clock targets
# Utilization, channels, SLVT and hold-buffer shares from the SS run of each level, clock skew and insertion delay
# from both corners.
MEASURE_LEVEL ?= slice
MEASURE_ODB ?= $(SLICE)/final.odb
MEASURE_PARTS ?= layout clocks
MEASURE_CORNER ?= SS
MEASURE_SPEF ?= $(SLICE_SPEF_SS)
MEASURE_BLOCK_LIBS ?=
MEASURE_REPAIR_LOGS ?= $(SLICE)/cts.log $(SLICE)/grt.log
MEASURE_OUT ?= $(CHECKS)/measure/$(MEASURE_LEVEL)_$(MEASURE_CORNER)

measure-targets:
	@status=0; \
	for corner in SS FF; do \
	  parts=$$([ $$corner = SS ] && echo "layout clocks" || echo clocks); \
	  $(MAKE) --no-print-directory measure-run MEASURE_CORNER=$$corner MEASURE_PARTS="$$parts" \
	    MEASURE_SPEF='$$(SLICE_SPEF_'$$corner')' || status=1; \
	  $(MAKE) --no-print-directory measure-run MEASURE_LEVEL=top MEASURE_ODB=$(TOP)/final.odb MEASURE_CORNER=$$corner \
	    MEASURE_PARTS="$$parts" MEASURE_SPEF='$$(TOP_SPEF_'$$corner')' MEASURE_BLOCK_LIBS='$$(BLOCK_LIB_'$$corner')' \
	    MEASURE_REPAIR_LOGS="$(TOP)/cts.log $(TOP)/grt.log $(TOP)/eco.log" || status=1; \
	done; exit $$status

measure-run:
	@mkdir -p $(MEASURE_OUT)
	@LEVEL=$(MEASURE_LEVEL) ODB=$(MEASURE_ODB) PARTS="$(MEASURE_PARTS)" CORNER=$(MEASURE_CORNER) \
	LIBS="$(LIBS_$(MEASURE_CORNER))" BLOCK_LEFS="$(if $(filter top,$(MEASURE_LEVEL)),$(SLICE)/qer_slice.lef)" \
	BLOCK_LIBS="$(MEASURE_BLOCK_LIBS)" SDC=constraints/qer_$(MEASURE_LEVEL)_func.sdc SPEF=$(MEASURE_SPEF) \
	SETTINGS=flow/$(MEASURE_LEVEL)/settings.tcl REPAIR_LOGS="$(MEASURE_REPAIR_LOGS)" OUT=$(MEASURE_OUT) \
	$(call PNR_RUN,scripts/measure_targets.tcl,$(MEASURE_OUT)/measure) | grep --line-buffered '^measure:'

# Flat timing across the hierarchy
# The top with its eight slices linked flat, in both modes at SS and FF, and the slice alone, whose flat timing must
# equal its own.
FLAT_TOP ?= qer_top
FLAT_BLOCK ?= qer_slice
FLAT_MODE ?= func
FLAT_CORNER ?= SS
FLAT_NETLISTS ?= $(SLICE_NETLIST) $(TOP_NETLIST)
FLAT_SPEF ?= $(TOP_SPEF_SS)
FLAT_BLOCK_SPEF ?= $(SLICE_SPEF_SS)
FLAT_SDC ?= constraints/$(FLAT_TOP)_$(FLAT_MODE).sdc
FLAT_LIBS ?= $(LIBS_$(FLAT_CORNER))
FLAT_OUT ?= $(CHECKS)/flat/$(FLAT_TOP)_$(FLAT_MODE)_$(FLAT_CORNER)

flat-timing:
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  $(MAKE) --no-print-directory flat-timing-run FLAT_TOP=qer_slice FLAT_BLOCK= FLAT_MODE=$$mode \
	    FLAT_CORNER=$$corner FLAT_NETLISTS='$$(SLICE_NETLIST)' FLAT_SPEF='$$(SLICE_SPEF_'$$corner')' \
	    FLAT_BLOCK_SPEF= || status=1; \
	  $(MAKE) --no-print-directory flat-timing-run FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SPEF='$$(TOP_SPEF_'$$corner')' FLAT_BLOCK_SPEF='$$(SLICE_SPEF_'$$corner')' || status=1; \
	done; done; exit $$status

flat-timing-run:
	@mkdir -p $(FLAT_OUT)
	@TOP=$(FLAT_TOP) BLOCK=$(FLAT_BLOCK) MODE=$(FLAT_MODE) CORNER=$(FLAT_CORNER) LIBS="$(FLAT_LIBS)" \
	NETLISTS="$(FLAT_NETLISTS)" SPEF=$(FLAT_SPEF) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) SDC=$(FLAT_SDC) OUT=$(FLAT_OUT) \
	$(call PNR_RUN,scripts/flat_timing.tcl,$(FLAT_OUT)/flat) | grep --line-buffered '^flat:'

# Four-state reset simulation of the RTL
# The clock-gate wrapper instantiates the kit's cell, whose model is taken from the platform.
FOUR_STATE_SOURCES ?= $(RTL) models/fakeram_256x128.sv models/fakeregfile_128x64.sv
FOUR_STATE_OUT ?= $(CHECKS)/four_state
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	@printf '%s\n' $(FOUR_STATE_SOURCES) tests/four_state_tb.sv "-v $(CELL_MODELS)" > $(FOUR_STATE_OUT)/files.f
	@$(call SIM_RUN,$(FOUR_STATE_OUT)/files.f,four_state_tb) 2>&1 | tee $(FOUR_STATE_OUT)/simulation.log \
	  | grep --line-buffered -E '^four_state:|ERROR'
	@grep -q '^four_state: PASS' $(FOUR_STATE_OUT)/simulation.log

# Four-state reset simulation of the netlists
# The same bench on the top's netlist and the slice's, which the top instantiates eight times. The platform
# models only the RVT cells, so each model file is also copied with the LVT and SLVT names into the output folder.
FOUR_STATE_NETLISTS ?= $(SLICE_NETLIST) $(TOP_NETLIST)
FOUR_STATE_NETLIST_OUT ?= $(CHECKS)/four_state_netlist
FOUR_STATE_MODELS = models/fakeram_256x128.sv models/fakeregfile_128x64.sv
NETLIST_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

four-state-netlist:
	@for file in $(FOUR_STATE_NETLISTS) $(FOUR_STATE_MODELS) $(NETLIST_CELL_MODELS); do \
	  [ -f $$file ] || { echo "four_state: FAIL missing file $$file"; exit 1; }; \
	done
	@echo "four_state: netlists $(FOUR_STATE_NETLISTS)"
	@rm -rf $(FOUR_STATE_NETLIST_OUT); mkdir -p $(FOUR_STATE_NETLIST_OUT)/cells
	@for file in $(NETLIST_CELL_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
	      > $(FOUR_STATE_NETLIST_OUT)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@{ echo +define+NETLIST; printf '%s\n' $(FOUR_STATE_NETLISTS) $(FOUR_STATE_MODELS) tests/four_state_tb.sv; \
	  printf -- '-v %s\n' $(FOUR_STATE_NETLIST_OUT)/cells/*.v; } > $(FOUR_STATE_NETLIST_OUT)/files.f
	@start=$$(date +%s); \
	$(call SIM_NETLIST_RUN,$(FOUR_STATE_NETLIST_OUT)/files.f,four_state_tb) 2>&1 \
	  | tee $(FOUR_STATE_NETLIST_OUT)/simulation.log | grep --line-buffered -E '^four_state:|ERROR|error:'; \
	status=$$?; echo "four_state: simulation took $$(( $$(date +%s) - start )) s"; exit $$status
	@grep -q '^four_state: PASS' $(FOUR_STATE_NETLIST_OUT)/simulation.log

# Scan shift through every chain
# The script traces the chains and writes the bench, which the simulator runs on the netlists with the platform's
# cell models at zero delay, as in the netlist reset run. The platform models only the RVT cells, so each model file
# is also copied with the LVT and SLVT names into the check's output folder.
SCAN_MODELS = models/fakeram_256x128.sv models/fakeregfile_128x64.sv

scan-shift:
	@status=0; for level in slice top; do $(MAKE) --no-print-directory scan-shift-$$level || status=1; done; exit $$status

SCAN_TOP ?= qer_slice
SCAN_NETLISTS ?= $(SLICE_NETLIST)
SCAN_CLOCKS ?= clk
SCAN_OUT ?= $(CHECKS)/scan/$(SCAN_TOP)

scan-shift-slice:
	@$(MAKE) --no-print-directory scan-shift-run

scan-shift-top:
	@$(MAKE) --no-print-directory scan-shift-run SCAN_TOP=qer_top SCAN_NETLISTS='$$(SLICE_NETLIST) $$(TOP_NETLIST)' \
	  SCAN_CLOCKS="clk clk_cfg"

scan-shift-run:
	@rm -rf $(SCAN_OUT); mkdir -p $(SCAN_OUT)/cells
	@for file in $(NETLIST_CELL_MODELS); do \
	  [ -f $$file ] || { echo "scan: FAIL missing file $$file"; exit 1; }; \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(SCAN_OUT)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@$(PIN) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLISTS) --top $(SCAN_TOP) --cells $(SCAN_OUT)/cells/*.v \
	  --models $(SCAN_MODELS) --clocks $(SCAN_CLOCKS) --work $(SCAN_OUT) \
	  --simulator '$(call SIM_NETLIST_RUN,$(abspath $(SCAN_OUT))/files.f,scan_shift_tb)'

# Each check against its bad case in tests/cases
test-signoff-scripts:
	$(PYTHON) -m pytest -q tests/test_measure_targets.py tests/test_flat_timing.py tests/test_four_state.py \
	  tests/test_scan_shift.py tests/test_eco_count.py

# Sign-off
# Every level from its RTL to GDS, the sign-off command on the slice and then the top (the top's run reads the slice's
# verdict), the project's own checks, and then revision B0 from the A0 databases and their sign-off parasitics.
# The slice's sign-off runs beside the top's layout, and A0's own checks beside B0's ECOs; the two sign-off runs of the
# top run alone, since each needs most of the machine's memory. Each step runs whatever the one before gave, and the
# target fails at the end when any step failed. SIGNOFF_FLAGS goes to every sign-off run (--record renews
# runs/signoff.csv from this run's figures).
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = $(BUILD)/signoff/logs
.PHONY: signoff
signoff: slice
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	{ signoff run signoff/qer_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qer_slice \
	  > $(SIGNOFF_LOGS)/qer_slice.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/qer_slice.rc; } & \
	$(MAKE) --no-print-directory top || status=1; \
	wait; cat $(SIGNOFF_LOGS)/qer_slice.log; [ "$$(cat $(SIGNOFF_LOGS)/qer_slice.rc)" = 0 ] || status=1; \
	signoff run signoff/qer_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qer_top || status=1; \
	{ $(MAKE) --no-print-directory signoff-scripts > $(SIGNOFF_LOGS)/checks_a0.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_a0.rc; } & \
	$(MAKE) --no-print-directory slice-b0 top-b0 b0-views || status=1; \
	wait; cat $(SIGNOFF_LOGS)/checks_a0.log; [ "$$(cat $(SIGNOFF_LOGS)/checks_a0.rc)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

# Revision B0
include flow/b0.mk
