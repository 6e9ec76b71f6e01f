# Revision B0: timing ECO on A0's routed databases

# B0 stages, views, counts and sign-off
# Each level's ECO starts from A0's routed database and the parasitics that A0's sign-off extracted
# from it (the flow's own extraction where that sign-off is older than the layout). The slice runs
# first, and the top's ECO reads the slice's B0 views. The B0 constraints live in their own folder,
# so that the A0 stamps, which take every constraints/qer_*_*.sdc, stay as they are.
SLICE_B0 = $(BUILD)/qer_slice_b0
TOP_B0 = $(BUILD)/qer_top_b0
SLICE_B0_SDC_FILES = $(wildcard constraints/b0/qer_slice_b0_*.sdc)
TOP_B0_SDC_FILES = $(wildcard constraints/b0/qer_top_b0_*.sdc)
SLICE_B0_SDC = constraints/b0/qer_slice_b0_func.sdc
TOP_B0_SDC = constraints/b0/qer_top_b0_func.sdc

SLICE_B0_START ?= $(SLICE)/final.odb
SLICE_B0_START_DEF ?= $(SLICE)/final.def
SLICE_B0_SPEF_SLOW ?= $(SLICE_SPEF_SS)
SLICE_B0_SPEF_FAST ?= $(SLICE_SPEF_FF)
TOP_B0_START ?= $(TOP)/final.odb
TOP_B0_START_DEF ?= $(TOP)/final.def
TOP_B0_SPEF_SLOW ?= $(TOP_SPEF_SS)
TOP_B0_SPEF_FAST ?= $(TOP_SPEF_FF)

# Parasitics without their date line, so that a new extraction of the same layout reruns nothing
define spef_digest
	@mkdir -p $(@D)
	@{ for file in $(1); do grep -v '^\*DATE' "$$file" | sha256sum; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $@ changed"; fi
endef

.PHONY: b0 slice-b0 top-b0 b0-views b0-counts signoff-b0 signoff-scripts-b0 four-state-b0 scan-shift-b0 test-b0
b0: slice-b0 top-b0 b0-views b0-counts
SLICE_B0_VIEWS = $(SLICE_B0)/qer_slice.lef $(SLICE_B0)/qer_slice_slow.lib $(SLICE_B0)/qer_slice_typical.lib \
  $(SLICE_B0)/qer_slice_fast.lib
# Defined here, ahead of b0-views, since make expands a rule's prerequisites where it reads the rule
TOP_B0_VIEWS = $(TOP_B0)/qer_top.lef $(TOP_B0)/qer_top_slow.lib $(TOP_B0)/qer_top_typical.lib $(TOP_B0)/qer_top_fast.lib
slice-b0: $(SLICE_B0)/final.gds
top-b0: $(TOP_B0)/final.gds
b0-views: $(SLICE_B0_VIEWS) $(TOP_B0_VIEWS)

# Slice ECO, at the slow and fast corners together, in two passes
# The first pass repairs on A0's parasitics and the estimates of the nets that it changes. The second
# starts from the first's routed database and the flow's extraction of it, and repairs what the new
# routes moved.
SLICE_B0_ENV = TOP=qer_slice SDC=$(SLICE_B0_SDC) OUT=$(SLICE_B0)

$(SLICE_B0)/start_spef.digest: FORCE $(SLICE_B0_SPEF_SLOW) $(SLICE_B0_SPEF_FAST)
	$(call spef_digest,$(SLICE_B0_SPEF_SLOW) $(SLICE_B0_SPEF_FAST))

$(SLICE_B0)/eco_b0.inputs: FORCE $(SLICE_B0_START) $(SLICE_B0)/start_spef.digest
	$(call content_stamp,$(SLICE_B0_START) $(SLICE_B0)/start_spef.digest $(SLICE_SDC_FILES) \
	  $(SLICE_B0_SDC_FILES) $(wildcard flow/slice/settings.tcl flow/slice/eco_b0.tcl flow/eco/*.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(SLICE_B0)/eco_b0_1.odb: $(SLICE_B0)/eco_b0.inputs
	$(SLICE_B0_ENV) $(SLICE_CORNERS) ECO_PASS=eco_b0_1 ECO_RESULT=eco_b0_1 ECO_START=$(SLICE_B0_START) \
	  ECO_SPEF_SLOW=$(SLICE_B0_SPEF_SLOW) ECO_SPEF_FAST=$(SLICE_B0_SPEF_FAST) \
	  $(call PNR_RUN,flow/slice/eco_b0.tcl,$(SLICE_B0)/eco_b0_1)

$(SLICE_B0)/final.odb: $(SLICE_B0)/eco_b0_1.odb
	$(SLICE_B0_ENV) $(SLICE_CORNERS) ECO_PASS=eco_b0_2 ECO_RESULT=final ECO_START=$(SLICE_B0)/eco_b0_1.odb \
	  ECO_SPEF_SLOW=$(SLICE_B0)/eco_b0_1.spef ECO_SPEF_FAST=$(SLICE_B0)/eco_b0_1.spef \
	  $(call PNR_RUN,flow/slice/eco_b0.tcl,$(SLICE_B0)/eco_b0_2)

$(SLICE_B0)/final.def: $(SLICE_B0)/final.odb ;
$(SLICE_B0)/final.spef: $(SLICE_B0)/final.odb ;

$(SLICE_B0)/final.gds: $(SLICE_B0)/final.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(SLICE_B0)/final.def --top qer_slice --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty $(EMPTY_CELLS) \
	  --out $@ > $(SLICE_B0)/gds.log 2>&1 || { tail -20 $(SLICE_B0)/gds.log; exit 1; }
	@tail -3 $(SLICE_B0)/gds.log

# Slice B0 views, one corner a session, from A0's view script on the B0 database
$(SLICE_B0)/abstract.inputs: FORCE $(SLICE_B0)/final.odb
	$(call content_stamp,$(SLICE_B0)/final.odb $(SLICE_B0)/final.spef $(SLICE_SDC_FILES) $(SLICE_B0_SDC_FILES) \
	  $(wildcard flow/slice/settings.tcl flow/slice/abstract.tcl flow/common/*.tcl),)

$(SLICE_B0)/qer_slice_slow.lib: $(SLICE_B0)/abstract.inputs
	TOP=qer_slice SDC=$(SLICE_B0_SDC) OUT=$(SLICE_B0) LIBS="$(LIBS_SS)" CORNER=slow \
	  $(call PNR_RUN,flow/slice/abstract.tcl,$(SLICE_B0)/abstract_slow)

$(SLICE_B0)/qer_slice_typical.lib: $(SLICE_B0)/abstract.inputs
	TOP=qer_slice SDC=$(SLICE_B0_SDC) OUT=$(SLICE_B0) LIBS="$(LIBS_TT)" CORNER=typical \
	  $(call PNR_RUN,flow/slice/abstract.tcl,$(SLICE_B0)/abstract_typical)

$(SLICE_B0)/qer_slice_fast.lib: $(SLICE_B0)/abstract.inputs
	TOP=qer_slice SDC=$(SLICE_B0_SDC) OUT=$(SLICE_B0) LIBS="$(LIBS_FF)" CORNER=fast \
	  $(call PNR_RUN,flow/slice/abstract.tcl,$(SLICE_B0)/abstract_fast)

$(SLICE_B0)/qer_slice.lef: $(SLICE_B0)/qer_slice_slow.lib ;

# Top ECO on the slice's B0 views, at the slow and fast corners together, in two passes as the slice's
# The slice's LEF comes with its B0 views; the ECO moves no pin of the slice.
TOP_B0_ENV = TOP=qer_top SDC=$(TOP_B0_SDC) OUT=$(TOP_B0) LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" \
  BLOCK_LEFS=$(SLICE_B0)/qer_slice.lef BLOCK_LIBS=$(SLICE_B0)/qer_slice_slow.lib \
  BLOCK_LIBS_FAST=$(SLICE_B0)/qer_slice_fast.lib

$(TOP_B0)/start_spef.digest: FORCE $(TOP_B0_SPEF_SLOW) $(TOP_B0_SPEF_FAST)
	$(call spef_digest,$(TOP_B0_SPEF_SLOW) $(TOP_B0_SPEF_FAST))

$(TOP_B0)/eco_b0.inputs: FORCE $(TOP_B0_START) $(TOP_B0)/start_spef.digest $(SLICE_B0_VIEWS)
	$(call content_stamp,$(TOP_B0_START) $(TOP_B0)/start_spef.digest $(SLICE_B0_VIEWS) $(TOP_SDC_FILES) \
	  $(TOP_B0_SDC_FILES) $(wildcard flow/top/settings.tcl flow/top/eco_b0.tcl flow/eco/*.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_FF))

$(TOP_B0)/eco_b0_1.odb: $(TOP_B0)/eco_b0.inputs
	$(TOP_B0_ENV) ECO_PASS=eco_b0_1 ECO_RESULT=eco_b0_1 ECO_START=$(TOP_B0_START) \
	  ECO_SPEF_SLOW=$(TOP_B0_SPEF_SLOW) ECO_SPEF_FAST=$(TOP_B0_SPEF_FAST) \
	  $(call PNR_RUN,flow/top/eco_b0.tcl,$(TOP_B0)/eco_b0_1)

$(TOP_B0)/final.odb: $(TOP_B0)/eco_b0_1.odb
	$(TOP_B0_ENV) ECO_PASS=eco_b0_2 ECO_RESULT=final ECO_START=$(TOP_B0)/eco_b0_1.odb \
	  ECO_SPEF_SLOW=$(TOP_B0)/eco_b0_1.spef ECO_SPEF_FAST=$(TOP_B0)/eco_b0_1.spef \
	  $(call PNR_RUN,flow/top/eco_b0.tcl,$(TOP_B0)/eco_b0_2)

$(TOP_B0)/final.def: $(TOP_B0)/final.odb ;
$(TOP_B0)/final.spef: $(TOP_B0)/final.odb ;

$(TOP_B0)/final.gds: $(TOP_B0)/final.def $(SLICE_B0)/final.gds flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP_B0)/final.def --top qer_top --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_B0)/qer_slice.lef --gds $(CELL_GDS) $(SLICE_B0)/final.gds \
	  --allow-empty $(EMPTY_CELLS) --out $@ > $(TOP_B0)/gds.log 2>&1 || { tail -20 $(TOP_B0)/gds.log; exit 1; }
	@tail -3 $(TOP_B0)/gds.log

# Top B0 views (TOP_B0_VIEWS), one corner a session, from A0's view script on the B0 database and the slice's B0 views
TOP_B0_VIEW_ENV = TOP=qer_top SDC=$(TOP_B0_SDC) OUT=$(TOP_B0) BLOCK_LEFS=$(SLICE_B0)/qer_slice.lef

$(TOP_B0)/abstract.inputs: FORCE $(TOP_B0)/final.odb $(SLICE_B0_VIEWS)
	$(call content_stamp,$(TOP_B0)/final.odb $(TOP_B0)/final.spef $(SLICE_B0_VIEWS) $(TOP_SDC_FILES) $(TOP_B0_SDC_FILES) \
	  $(wildcard flow/top/settings.tcl flow/top/abstract.tcl flow/common/*.tcl),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TOP_B0)/qer_top_slow.lib: $(TOP_B0)/abstract.inputs
	$(TOP_B0_VIEW_ENV) LIBS="$(LIBS_SS)" BLOCK_LIBS=$(SLICE_B0)/qer_slice_slow.lib CORNER=slow \
	  $(call PNR_RUN,flow/top/abstract.tcl,$(TOP_B0)/abstract_slow)

$(TOP_B0)/qer_top_typical.lib: $(TOP_B0)/abstract.inputs
	$(TOP_B0_VIEW_ENV) LIBS="$(LIBS_TT)" BLOCK_LIBS=$(SLICE_B0)/qer_slice_typical.lib CORNER=typical \
	  $(call PNR_RUN,flow/top/abstract.tcl,$(TOP_B0)/abstract_typical)

$(TOP_B0)/qer_top_fast.lib: $(TOP_B0)/abstract.inputs
	$(TOP_B0_VIEW_ENV) LIBS="$(LIBS_FF)" BLOCK_LIBS=$(SLICE_B0)/qer_slice_fast.lib CORNER=fast \
	  $(call PNR_RUN,flow/top/abstract.tcl,$(TOP_B0)/abstract_fast)

$(TOP_B0)/qer_top.lef: $(TOP_B0)/qer_top_slow.lib ;

# Changed instances of each level against its A0 layout, at most 3%
b0-counts: $(SLICE_B0)/final.def $(TOP_B0)/final.def
	@status=0; \
	$(PYTHON) scripts/eco_count.py $(SLICE_B0_START_DEF) $(SLICE_B0)/final.def --level qer_slice_b0 \
	  --list $(SLICE_B0)/eco_count.tsv || status=1; \
	$(PYTHON) scripts/eco_count.py $(TOP_B0_START_DEF) $(TOP_B0)/final.def --level qer_top_b0 \
	  --list $(TOP_B0)/eco_count.tsv || status=1; \
	exit $$status

# Sign-off of B0 and the project's checks on its databases
# Runs after A0's sign-off, whose parasitics the ECOs start from. The slice first: the top's run reads
# the slice's verdict. Each step runs whatever the one before gave, and the target fails at the end
# when any step failed.
signoff-b0: slice-b0 top-b0 b0-views
	@status=0; \
	$(MAKE) --no-print-directory b0-counts || status=1; \
	signoff run signoff/qer_slice_b0.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qer_slice_b0 || status=1; \
	signoff run signoff/qer_top_b0.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qer_top_b0 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-b0 || status=1; \
	exit $$status

# Netlists and parasitics of B0, as for A0
SLICE_B0_SIGNOFF ?= $(BUILD)/signoff/qer_slice_b0
TOP_B0_SIGNOFF ?= $(BUILD)/signoff/qer_top_b0
SLICE_B0_CURRENT := $(call signoff_current,$(SLICE_B0_SIGNOFF),$(SLICE_B0)/final.def)
TOP_B0_CURRENT := $(call signoff_current,$(TOP_B0_SIGNOFF),$(TOP_B0)/final.def)
SLICE_B0_NETLIST ?= $(if $(SLICE_B0_CURRENT),$(SLICE_B0_SIGNOFF)/layout/final.v,$(SLICE_B0)/final.v)
TOP_B0_NETLIST ?= $(if $(TOP_B0_CURRENT),$(TOP_B0_SIGNOFF)/layout/final.v,$(TOP_B0)/final.v)
SLICE_B0_SPEF_SS ?= $(if $(SLICE_B0_CURRENT),$(SLICE_B0_SIGNOFF)/parasitics/SS.spef,$(SLICE_B0)/final.spef)
SLICE_B0_SPEF_FF ?= $(if $(SLICE_B0_CURRENT),$(SLICE_B0_SIGNOFF)/parasitics/FF.spef,$(SLICE_B0)/final.spef)
TOP_B0_SPEF_SS ?= $(if $(TOP_B0_CURRENT),$(TOP_B0_SIGNOFF)/parasitics/SS.spef,$(TOP_B0)/final.spef)
TOP_B0_SPEF_FF ?= $(if $(TOP_B0_CURRENT),$(TOP_B0_SIGNOFF)/parasitics/FF.spef,$(TOP_B0)/final.spef)
CHECKS_B0 ?= $(BUILD)/checks_b0

# Layout and clock targets, flat timing, the four-state reset simulation and the scan shift on B0
# The hold buffers that each level's repairs put in are counted from A0's logs and the ECO's. The ECO's hold
# buffers sit on scan paths, so the netlists are simulated again.
signoff-scripts-b0:
	@status=0; \
	for corner in SS FF; do \
	  parts=$$([ $$corner = SS ] && echo "layout clocks" || echo clocks); \
	  view=$$([ $$corner = SS ] && echo slow || echo fast); \
	  $(MAKE) --no-print-directory measure-run MEASURE_ODB=$(SLICE_B0)/final.odb MEASURE_CORNER=$$corner \
	    MEASURE_PARTS="$$parts" MEASURE_SPEF='$$(SLICE_B0_SPEF_'$$corner')' \
	    MEASURE_REPAIR_LOGS="$(SLICE)/cts.log $(SLICE)/grt.log $(SLICE_B0)/eco_b0_1.log $(SLICE_B0)/eco_b0_2.log" \
	    MEASURE_OUT=$(CHECKS_B0)/measure/slice_$$corner || status=1; \
	  $(MAKE) --no-print-directory measure-run MEASURE_LEVEL=top MEASURE_ODB=$(TOP_B0)/final.odb MEASURE_CORNER=$$corner \
	    MEASURE_PARTS="$$parts" MEASURE_SPEF='$$(TOP_B0_SPEF_'$$corner')' MEASURE_BLOCK_LIBS=$(SLICE_B0)/qer_slice_$$view.lib \
	    MEASURE_REPAIR_LOGS="$(TOP)/cts.log $(TOP)/grt.log $(TOP)/eco.log $(TOP_B0)/eco_b0_1.log $(TOP_B0)/eco_b0_2.log" \
	    MEASURE_OUT=$(CHECKS_B0)/measure/top_$$corner || status=1; \
	done; \
	for mode in func shift; do for corner in SS FF; do \
	  $(MAKE) --no-print-directory flat-timing-run FLAT_TOP=qer_slice FLAT_BLOCK= FLAT_MODE=$$mode \
	    FLAT_CORNER=$$corner FLAT_NETLISTS='$$(SLICE_B0_NETLIST)' FLAT_SPEF='$$(SLICE_B0_SPEF_'$$corner')' \
	    FLAT_BLOCK_SPEF= FLAT_SDC=constraints/b0/qer_slice_b0_$$mode.sdc \
	    FLAT_OUT=$(CHECKS_B0)/flat/qer_slice_$${mode}_$$corner || status=1; \
	  $(MAKE) --no-print-directory flat-timing-run FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_NETLISTS='$$(SLICE_B0_NETLIST) $$(TOP_B0_NETLIST)' FLAT_SPEF='$$(TOP_B0_SPEF_'$$corner')' \
	    FLAT_BLOCK_SPEF='$$(SLICE_B0_SPEF_'$$corner')' FLAT_SDC=constraints/b0/qer_top_b0_$$mode.sdc \
	    FLAT_OUT=$(CHECKS_B0)/flat/qer_top_$${mode}_$$corner || status=1; \
	done; done; \
	for check in four-state-b0 scan-shift-b0; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff-scripts-b0: $$check FAILED"; }; \
	done; exit $$status

four-state-b0:
	@$(MAKE) --no-print-directory four-state-netlist FOUR_STATE_NETLISTS='$$(SLICE_B0_NETLIST) $$(TOP_B0_NETLIST)' \
	  FOUR_STATE_NETLIST_OUT=$(CHECKS_B0)/four_state_netlist

scan-shift-b0:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-run SCAN_NETLISTS='$$(SLICE_B0_NETLIST)' \
	  SCAN_OUT=$(CHECKS_B0)/scan/qer_slice || status=1; \
	$(MAKE) --no-print-directory scan-shift-run SCAN_TOP=qer_top SCAN_NETLISTS='$$(SLICE_B0_NETLIST) $$(TOP_B0_NETLIST)' \
	  SCAN_CLOCKS="clk clk_cfg" SCAN_OUT=$(CHECKS_B0)/scan/qer_top || status=1; \
	exit $$status

# The ECO count's own test, against its bad case
test-b0:
	$(PYTHON) -m pytest -q tests/test_eco_count.py
