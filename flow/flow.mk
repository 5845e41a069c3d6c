# Layout flow of clu

TOP := clu
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
OUT ?= $(BUILD)/$(TOP)
LOGS := $(OUT)/logs
STAMP = $(PYTHON) flow/stamp.py --stamp $(OUT)/stamps/$(1).json

# Sources and constraints
RTL_FILES ?= rtl/clu_pkg.sv $(filter-out rtl/clu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/clu_func.sdc
LAYOUT_SDC ?= constraints/clu_flow.sdc
SDC_FILES = $(FUNC_SDC) $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
SDC_READ_DIR ?= /opt/signoff

# Slow-corner libraries by threshold voltage
LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
slow_libs = $(foreach group,$(LIB_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib*))
SYNTH_LIBS := $(call slow_libs,RVT) $(call slow_libs,LVT)
LAYOUT_LIBS := $(SYNTH_LIBS) $(call slow_libs,SLVT)

# Fast-corner libraries, paired with the slow ones by name
FAST_LIBS := $(subst _SS_,_FF_,$(LAYOUT_LIBS))
MACRO_LIST := $(BUILD)/platform/macros.list

# Synthesis settings
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_KEEP_MODULES := sync_2ff reset_sync
SYNTH_KEEP_MIN_SIZE := 50

# Stage outputs
NETLIST := $(OUT)/synth/$(TOP).v
SYNC_LIST := $(OUT)/synth/sync_instances.txt
FLOORPLAN_DB := $(OUT)/floorplan/floorplan.odb
FLOORPLAN_DEF := $(OUT)/floorplan/floorplan.def
PLACE_DB := $(OUT)/place/place.odb
PLACED_DEF := $(OUT)/place/placed.def
PLACED_NETLIST := $(OUT)/place/$(TOP)_placed.v
SCAN_CHAINS := $(OUT)/place/scan_chains.txt
PLACED_IMAGE := $(OUT)/images/$(TOP)_placed.png
EQUIV_DIR = $(shell realpath -m $(OUT))/equivalence
CTS_DB := $(OUT)/cts/cts.odb
CTS_DEF := $(OUT)/cts/cts.def
CTS_SCAN_CHAINS := $(OUT)/cts/scan_chains.txt
GRT_DB := $(OUT)/route/global_route.odb
GRT_DEF := $(OUT)/route/global_route.def
GRT_GUIDES := $(OUT)/route/global_route.guide
ROUTE_DB := $(OUT)/route/route.odb
ROUTE_DEF := $(OUT)/route/route.def

# Timing ECO on the routed database
ECO_DIR := $(OUT)/eco
ECO_DB := $(ECO_DIR)/eco.odb

# Stop an ECO unless its base DEF is the released layout, given by its SHA-256
eco_base_guard = sum=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$sum" != "$(2)" ]; then \
    echo "eco: the base DEF $(1) has SHA-256 $$sum"; \
    echo "eco: the released layout has SHA-256 $(2)"; \
    echo "eco: the base is not the released layout, so the ECO is not run"; exit 1; \
  fi; \
  echo "eco: the base DEF is the released layout, SHA-256 $$sum"

# Final layout and hand-off views
# FINAL_SOURCE_DB names the routed database that the final stage starts from, and FINAL_STAGE
# the stage that makes it (none for a database that another stage has made).
FINAL_SOURCE_DB ?= $(ECO_DB)
FINAL_STAGE ?= eco
FINAL_DIR := $(OUT)/final
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_LEF := $(FINAL_DIR)/$(TOP).lef
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
ROUTED_IMAGE := $(OUT)/images/$(TOP)_routed.png
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(sort $(wildcard $(BUILD)/platform/lef/*.lef))
VIEW_CORNERS := slow fast
MODES := func shift

export TOP PLATFORM_DIR MACRO_LIST LAYOUT_LIBS SYNC_LIST NETLIST FUNC_SDC LAYOUT_SDC SDC_READ_DIR
export FLOORPLAN_DB FLOORPLAN_DEF PLACE_DB PLACED_DEF PLACED_NETLIST SCAN_CHAINS
export FAST_LIBS CTS_DB CTS_DEF CTS_SCAN_CHAINS GRT_DB GRT_DEF GRT_GUIDES ROUTE_DB ROUTE_DEF
export ECO_DB FINAL_SOURCE_DB FINAL_DB FINAL_DEF FINAL_LEF FINAL_NETLIST

LAYOUT_COMMON := flow/settings.tcl flow/read_libraries.tcl $(MACRO_LIST)
CORNER_COMMON := flow/settings.tcl flow/read_corners.tcl flow/layer_rc.tcl flow/layout_checks.tcl $(MACRO_LIST)

.PHONY: platform synth floorplan place

platform:
	@mkdir -p $(OUT)/stamps $(BUILD)/platform
	@$(PYTHON) flow/stamp.py --stamp $(BUILD)/platform/platform.json --inputs flow/platform.py \
	  $(wildcard $(PLATFORM_DIR)/lef/fake*.lef) $(wildcard $(PLATFORM_DIR)/lib/NLDM/fake*.lib) \
	  --outputs $(MACRO_LIST) -- $(PYTHON) flow/platform.py --out $(BUILD)/platform

synth: platform
	@mkdir -p $(OUT)/synth $(LOGS)
	@SYNTH_OUT=$(OUT)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_KEEP_MIN_SIZE=$(SYNTH_KEEP_MIN_SIZE) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(call STAMP,synth) --inputs $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(MACRO_LIST) \
	  --values "$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)" "$(SYNTH_KEEP_MODULES)" "$(SYNTH_KEEP_MIN_SIZE)" "$(SYNTH_RUN)" \
	  --outputs $(NETLIST) $(SYNC_LIST) -- \
	  sh -c '$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1; status=$$?; tail -20 $(LOGS)/synth.log; exit $$status'
	@$(PYTHON) scripts/cell_report.py --netlist $(NETLIST) --out $(OUT)/synth/cells_by_unit.txt

floorplan: synth
	@mkdir -p $(OUT)/floorplan
	@$(call STAMP,floorplan) --inputs $(NETLIST) $(SYNC_LIST) $(SDC_FILES) $(LAYOUT_COMMON) flow/layer_rc.tcl \
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_release_1_1.txt flow/taps.tcl flow/power_grid.tcl flow/scan_swap.tcl \
	  flow/layout_checks.tcl --values "$(LAYOUT_LIBS)" \
	  --outputs $(FLOORPLAN_DB) $(FLOORPLAN_DEF) -- \
	  $(call STAGE_RUN,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/floorplan.log

place: floorplan
	@mkdir -p $(OUT)/place
	@$(call STAMP,place) --inputs $(FLOORPLAN_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/layer_rc.tcl \
	  flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/layout_checks.tcl --values "$(LAYOUT_LIBS)" \
	  --outputs $(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) -- \
	  $(call STAGE_RUN,flow/place.tcl,$(LOGS)/place.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/place.log
	@REPORT_DB=$(PLACE_DB) REPORT_DIR=$(OUT)/place/reports \
	  $(call STAMP,place_report) --inputs $(PLACE_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/layer_rc.tcl \
	  flow/report_timing.tcl flow/layout_checks.tcl --values "$(LAYOUT_LIBS)" \
	  --outputs $(OUT)/place/reports/summary.rpt -- \
	  $(call STAGE_RUN,flow/report_timing.tcl,$(LOGS)/place_report.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/place_report.log
	@$(PYTHON) scripts/timing_by_unit.py $(OUT)/place/reports/endpoints.rpt > $(OUT)/place/reports/units.rpt
	@cat $(OUT)/place/reports/summary.rpt $(OUT)/place/reports/units.rpt

# Clock tree and timing repair at both corners
.PHONY: cts

cts: place
	@mkdir -p $(OUT)/cts
	@CTS_REPORT_DIR=$(OUT)/cts/reports $(call STAMP,cts) --inputs $(PLACE_DB) $(SCAN_CHAINS) $(SDC_FILES) $(CORNER_COMMON) \
	  flow/cts.tcl flow/scan_restitch.tcl flow/clock_report.tcl --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" "$(PNR_CTS_ARGS)" "hold repair $(PNR_HOLD_ARGS)" \
	  --outputs $(CTS_DB) $(CTS_DEF) $(CTS_SCAN_CHAINS) -- \
	  $(call STAGE_RUN,flow/cts.tcl,$(LOGS)/cts.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/cts.log
	@$(PYTHON) scripts/check_vt.py $(CTS_DEF)

# Global route with timing repair on its estimates
.PHONY: global-route

global-route: cts
	@mkdir -p $(OUT)/route
	@GRT_REPORT_DIR=$(OUT)/route/global_reports $(call STAMP,global_route) --inputs $(CTS_DB) $(SDC_FILES) $(CORNER_COMMON) \
	  flow/global_route.tcl flow/clock_report.tcl --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" "hold repair $(PNR_HOLD_ARGS)" \
	  --outputs $(GRT_DB) $(GRT_DEF) $(GRT_GUIDES) -- \
	  $(call STAGE_RUN,flow/global_route.tcl,$(LOGS)/global_route.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/global_route.log
	@$(PYTHON) scripts/check_vt.py $(GRT_DEF)

# Detailed route, fill, and timing on extracted wires at both corners
.PHONY: route

route: global-route
	@ROUTE_REPORT_DIR=$(OUT)/route/reports $(call STAMP,route) --inputs $(GRT_DB) $(GRT_GUIDES) $(SDC_FILES) $(CORNER_COMMON) flow/route.tcl \
	  --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" --outputs $(ROUTE_DB) $(ROUTE_DEF) -- \
	  $(call STAGE_RUN,flow/route.tcl,$(LOGS)/route.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/route.log
	@REPORT_DB=$(ROUTE_DB) REPORT_DIR=$(OUT)/route/reports \
	  $(call STAMP,route_report) --inputs $(ROUTE_DB) $(SDC_FILES) $(CORNER_COMMON) flow/routed_timing.tcl \
	  flow/clock_report.tcl --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" --outputs $(OUT)/route/reports/summary.rpt -- \
	  $(call STAGE_RUN,flow/routed_timing.tcl,$(LOGS)/route_report.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/route_report.log
	@cat $(OUT)/route/reports/violations.rpt $(OUT)/route/reports/summary.rpt $(OUT)/route/reports/clocks.rpt

# Mend the last misses on the routed database, or pass it on unchanged
.PHONY: eco

eco: route
	@mkdir -p $(ECO_DIR)
	@ECO_REPORT_DIR=$(ECO_DIR)/reports $(call STAMP,eco) --inputs $(ROUTE_DB) $(SDC_FILES) $(CORNER_COMMON) flow/eco.tcl \
	  --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" "hold repair $(PNR_HOLD_ARGS)" --outputs $(ECO_DB) -- \
	  $(call STAGE_RUN,flow/eco.tcl,$(LOGS)/eco.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/eco.log
	@cat $(ECO_DIR)/reports/summary.rpt

# Final database, DEF, abstract, netlist and GDS
.PHONY: final handoff routed-image spare-image

final: $(FINAL_STAGE)
	@mkdir -p $(FINAL_DIR)
	@$(call STAMP,final) --inputs $(FINAL_SOURCE_DB) $(CORNER_COMMON) flow/final.tcl --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" \
	  --outputs $(FINAL_DB) $(FINAL_DEF) $(FINAL_LEF) $(FINAL_NETLIST) -- \
	  $(call STAGE_RUN,flow/final.tcl,$(LOGS)/final.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/final.log
	@$(call STAMP,gds) --inputs $(FINAL_DEF) flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(CELL_GDS) \
	  --values "$(GDS_ALLOW_EMPTY)" --outputs $(FINAL_GDS) -- \
	  $(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(FINAL_GDS)

# Hand-off views of the block
handoff: final routed-image $(foreach corner,$(VIEW_CORNERS),view-$(corner)) $(foreach mode,$(MODES),sdc-$(mode))
	@ls -l $(FINAL_DIR)/$(TOP).* $(FINAL_DIR)/$(TOP)_*

# Constraints of the views, written once for both corners
VIEW_SDC := $(FINAL_DIR)/sdc_views/$(basename $(notdir $(FUNC_SDC)))_views.sdc

$(VIEW_SDC): $(FUNC_SDC) flow/view_sdc.py
	@$(PYTHON) flow/view_sdc.py --out-dir $(FINAL_DIR)/sdc_views $(FUNC_SDC)

# Liberty and SPEF of each corner, each written in a session with that corner alone
view-%: final $(VIEW_SDC)
	@VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) \
	  VIEW_SPEF=$(FINAL_DIR)/$(TOP)_$*.spef VIEW_LIB=$(FINAL_DIR)/$(TOP)_$*.lib \
	  $(call STAMP,view_$*) --inputs $(FINAL_DB) $(SDC_FILES) $(CORNER_COMMON) flow/views.tcl flow/view_sdc.py \
	  --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" --outputs $(FINAL_DIR)/$(TOP)_$*.spef $(FINAL_DIR)/$(TOP)_$*.lib -- \
	  $(call STAGE_RUN,flow/views.tcl,$(LOGS)/view_$*.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/view_$*.log

# Constraints of each mode as the timer reads them on the final layout
sdc-%: view-slow
	@VIEW_CORNER=slow VIEW_SPEF=$(FINAL_DIR)/$(TOP)_slow.spef MODE_SDC=constraints/$(TOP)_$*.sdc \
	  MODE_SDC_OUT=$(FINAL_DIR)/$(TOP)_$*.sdc \
	  $(call STAMP,sdc_$*) --inputs $(FINAL_DB) $(FINAL_DIR)/$(TOP)_slow.spef $(SDC_FILES) $(CORNER_COMMON) flow/mode_sdc.tcl \
	  --values "$(LAYOUT_LIBS)" --outputs $(FINAL_DIR)/$(TOP)_$*.sdc -- \
	  $(call STAGE_RUN,flow/mode_sdc.tcl,$(LOGS)/sdc_$*.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/sdc_$*.log

# The GDS merge on a cell without layout, which must stop it
.PHONY: check-gds-selftest

check-gds-selftest: final
	@mkdir -p $(OUT)/selftest
	@$(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(CELL_GDS) --out $(OUT)/selftest/no_macro_layout.gds > $(OUT)/selftest/gds.log 2>&1; \
	  status=$$?; tail -1 $(OUT)/selftest/gds.log; test $$status -eq 1 && echo "pass  macro without layout: the merge stopped"

# Equivalence of the final netlist and the RTL, with the tree, repair and hold cells in it
.PHONY: equivalence-final

equivalence-final: private PLACED_NETLIST = $(FINAL_NETLIST)
equivalence-final: private EQUIV_DIR = $(shell realpath -m $(OUT))/equivalence_final
equivalence-final: final
	$(EQUIV_CHECK)

routed-image: final
	@mkdir -p $(dir $(ROUTED_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(ROUTED_IMAGE) \
	  $(OPENROAD) -no_splash -exit flow/routed_image.tcl > $(LOGS)/routed_image.log 2>&1 || { tail -20 $(LOGS)/routed_image.log; exit 1; }
	@echo "image: $(ROUTED_IMAGE)"

# Picture of the die with a rectangle on each spare cell group
SPARE_IMAGE := $(OUT)/images/$(TOP)_spares.png

spare-image: final
	@mkdir -p $(dir $(SPARE_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(OUT)/images/$(TOP)_die.png \
	  IMAGE_MARKS=$(OUT)/images/spare_groups.draw \
	  $(OPENROAD) -no_splash -exit flow/spare_image.tcl > $(LOGS)/spare_image.log 2>&1 || { tail -20 $(LOGS)/spare_image.log; exit 1; }
	convert $(OUT)/images/$(TOP)_die.png -fill '#ff3030' -stroke '#ffff00' -strokewidth 1 \
	  -draw "$$(tr '\n' ' ' < $(OUT)/images/spare_groups.draw)" $(SPARE_IMAGE)
	@echo "image: $(SPARE_IMAGE)"

# Project checks of the placed design
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --placed $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) \
  --settings flow/settings.tcl --chains $(SCAN_CHAINS) --sync $(SYNC_LIST) \
  --lef $(CELL_LEFS) $(BUILD)/platform/lef/*.lef

# The same check on the tree stage's layout and chain list, with each leaf's flops together in the chains,
# and on the final layout
TREE_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --placed $(CTS_DEF) --floorplan $(FLOORPLAN_DEF) \
  --settings flow/settings.tcl --chains $(CTS_SCAN_CHAINS) --sync $(SYNC_LIST) --leaf-order \
  --lef $(CELL_LEFS) $(BUILD)/platform/lef/*.lef
FINAL_FLOORPLAN_CHECK = $(subst $(CTS_DEF),$(FINAL_DEF),$(TREE_FLOORPLAN_CHECK))

.PHONY: check-platform check-floorplan check-floorplan-selftest check-layout-selftest
.PHONY: check-scan-tree check-scan-tree-selftest check-floorplan-final

check-platform: platform
	$(PYTHON) tests/check_platform.py --list $(MACRO_LIST) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --layout "$(PNR_BATCH)" --work $(OUT)/check_platform

check-floorplan: place
	$(FLOORPLAN_CHECK)

check-floorplan-selftest: place
	$(PYTHON) tests/check_floorplan_selftest.py --cases tests/cases/floorplan --work $(OUT)/selftest -- $(FLOORPLAN_CHECK)

check-scan-tree: cts
	$(TREE_FLOORPLAN_CHECK)

check-scan-tree-selftest: cts
	$(PYTHON) tests/check_floorplan_selftest.py --cases tests/cases/scan_tree --work $(OUT)/selftest/scan_tree -- $(TREE_FLOORPLAN_CHECK)

check-floorplan-final: final
	$(FINAL_FLOORPLAN_CHECK)

check-layout-selftest: place
	@SELFTEST_DIR=$(OUT)/selftest $(call PNR_RUN,tests/layout_checks_selftest.tcl,$(LOGS)/layout_selftest.log) \
	  > /dev/null 2>&1; status=$$?; grep '^pass\|^MISS\|^selftest\|^Error' $(LOGS)/layout_selftest.log; exit $$status
	@$(call PNR_RUN,tests/missing_object.tcl,$(LOGS)/missing_object.log) > /dev/null 2>&1; \
	  $(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/missing_object.log; test $$? -eq 1 \
	  && echo "pass  constraint that matches nothing: caught in the log"

.PHONY: check-vt check-vt-final check-vt-selftest equivalence image

check-vt: place
	$(PYTHON) scripts/check_vt.py $(PLACED_DEF)

# SLVT enters with the repairs of the tree and ECO stages, so the bar is judged on the final layout
check-vt-final: final
	$(PYTHON) scripts/check_vt.py $(FINAL_DEF)

check-vt-selftest:
	$(PYTHON) tests/check_vt_selftest.py --case tests/cases/vt/slvt_heavy.json --work $(OUT)/selftest

equivalence: place
	$(EQUIV_CHECK)

image: place
	@mkdir -p $(dir $(PLACED_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(PLACED_IMAGE) \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
	@echo "image: $(PLACED_IMAGE)"

# Worst paths, port groups, clocks and hold cells of each mode at each corner on the final layout,
# the function-mode hold cells sorted by cause at the fast corner,
# each in a session with that corner alone, and the endpoints under each timing exception
.PHONY: closure-report hold-cause-selftest

# The hold-cause classifier on small endpoint reports, good and bad
hold-cause-selftest:
	$(PYTHON) tests/hold_cause_selftest.py --work $(OUT)/selftest/hold_cause

CLOSURE_DIR := $(OUT)/closure

closure-report: view-slow view-fast
	@mkdir -p $(CLOSURE_DIR)
	@for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "closure: $$mode at $$corner"; \
	  REPORT_MODE=$$mode VIEW_CORNER=$$corner REPORT_SPEF=$(FINAL_DIR)/$(TOP)_$$corner.spef REPORT_DIR=$(CLOSURE_DIR) \
	    $(call PNR_RUN,flow/closure_report.tcl,$(LOGS)/closure_$${mode}_$$corner.log) > /dev/null 2>&1 \
	    || { tail -5 $(LOGS)/closure_$${mode}_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/closure_$${mode}_$$corner.log || exit 1; \
	  grep '^closure_report:' $(LOGS)/closure_$${mode}_$$corner.log; \
	done; done
	@for mode in $(MODES); do \
	  REPORT_MODE=$$mode VIEW_CORNER=slow REPORT_DIR=$(CLOSURE_DIR) \
	    $(call PNR_RUN,flow/exception_report.tcl,$(LOGS)/exceptions_$$mode.log) > /dev/null 2>&1 \
	    || { tail -5 $(LOGS)/exceptions_$$mode.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/exceptions_$$mode.log || exit 1; \
	  grep -v '^    ' $(CLOSURE_DIR)/exceptions_$$mode.rpt; \
	done
	@for report in setup_func_slow setup_func_fast hold_func_fast hold_func_slow setup_shift_slow hold_shift_fast; do \
	  $(PYTHON) scripts/path_split.py --count 5 $(CLOSURE_DIR)/$$report.rpt || exit 1; done
	@for mode in $(MODES); do for corner in $(VIEW_CORNERS); do for check in setup hold; do \
	  $(PYTHON) scripts/path_split.py --count 1 $(CLOSURE_DIR)/internal_$${check}_$${mode}_$$corner.rpt || exit 1; \
	done; done; done
	@$(PYTHON) scripts/path_split.py --summary $(CLOSURE_DIR)/scan_hold_shift_fast.rpt
	@VIEW_CORNER=fast REPORT_SPEF=$(FINAL_DIR)/$(TOP)_fast.spef REPORT_DIR=$(CLOSURE_DIR) \
	  $(call PNR_RUN,flow/hold_cause.tcl,$(LOGS)/hold_cause_fast.log) > /dev/null 2>&1 \
	  || { tail -5 $(LOGS)/hold_cause_fast.log; exit 1; }
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/hold_cause_fast.log
	@$(PYTHON) scripts/hold_cause.py $(CLOSURE_DIR)/hold_cause_endpoints.rpt > $(CLOSURE_DIR)/hold_cause.rpt \
	  || { cat $(CLOSURE_DIR)/hold_cause.rpt; exit 1; }
	@head -14 $(CLOSURE_DIR)/hold_cause.rpt
	@cat $(CLOSURE_DIR)/ports_*.rpt $(CLOSURE_DIR)/clocks_*.rpt $(CLOSURE_DIR)/hold_cells.rpt
	@cat $(CLOSURE_DIR)/setup_share_func_slow.rpt
