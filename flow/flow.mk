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

export TOP PLATFORM_DIR MACRO_LIST LAYOUT_LIBS SYNC_LIST NETLIST FUNC_SDC LAYOUT_SDC SDC_READ_DIR
export FLOORPLAN_DB FLOORPLAN_DEF PLACE_DB PLACED_DEF PLACED_NETLIST SCAN_CHAINS

LAYOUT_COMMON := flow/settings.tcl flow/read_libraries.tcl $(MACRO_LIST)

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
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/power_grid.tcl flow/scan_swap.tcl \
	  flow/layout_checks.tcl --values "$(LAYOUT_LIBS)" \
	  --outputs $(FLOORPLAN_DB) $(FLOORPLAN_DEF) -- \
	  $(call PNR_RUN,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/floorplan.log

place: floorplan
	@mkdir -p $(OUT)/place
	@$(call STAMP,place) --inputs $(FLOORPLAN_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/layer_rc.tcl \
	  flow/place.tcl flow/scan_stitch.tcl flow/layout_checks.tcl --values "$(LAYOUT_LIBS)" \
	  --outputs $(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) -- \
	  $(call PNR_RUN,flow/place.tcl,$(LOGS)/place.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/place.log
	@REPORT_DB=$(PLACE_DB) REPORT_DIR=$(OUT)/place/reports \
	  $(call STAMP,place_report) --inputs $(PLACE_DB) $(SDC_FILES) $(LAYOUT_COMMON) flow/layer_rc.tcl \
	  flow/report_timing.tcl flow/layout_checks.tcl --values "$(LAYOUT_LIBS)" \
	  --outputs $(OUT)/place/reports/summary.rpt -- \
	  $(call PNR_RUN,flow/report_timing.tcl,$(LOGS)/place_report.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/place_report.log
	@$(PYTHON) scripts/timing_by_unit.py $(OUT)/place/reports/endpoints.rpt > $(OUT)/place/reports/units.rpt
	@cat $(OUT)/place/reports/summary.rpt $(OUT)/place/reports/units.rpt

# Project checks of the placed design
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --placed $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) \
  --settings flow/settings.tcl --chains $(SCAN_CHAINS) --sync $(SYNC_LIST) \
  --lef $(CELL_LEFS) $(BUILD)/platform/lef/*.lef

.PHONY: check-platform check-floorplan check-floorplan-selftest check-layout-selftest

check-platform: platform
	$(PYTHON) tests/check_platform.py --list $(MACRO_LIST) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --layout "$(PNR_BATCH)" --work $(OUT)/check_platform

check-floorplan: place
	$(FLOORPLAN_CHECK)

check-floorplan-selftest: place
	$(PYTHON) tests/check_floorplan_selftest.py --cases tests/cases/floorplan --work $(OUT)/selftest -- $(FLOORPLAN_CHECK)

check-layout-selftest: place
	@SELFTEST_DIR=$(OUT)/selftest $(call PNR_RUN,tests/layout_checks_selftest.tcl,$(LOGS)/layout_selftest.log) \
	  > /dev/null 2>&1; status=$$?; grep '^pass\|^MISS\|^selftest\|^Error' $(LOGS)/layout_selftest.log; exit $$status
	@$(call PNR_RUN,tests/missing_object.tcl,$(LOGS)/missing_object.log) > /dev/null 2>&1; \
	  $(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(LOGS)/missing_object.log; test $$? -eq 1 \
	  && echo "pass  constraint that matches nothing: caught in the log"

.PHONY: check-vt check-vt-selftest equivalence image

check-vt: place
	$(PYTHON) scripts/check_vt.py $(PLACED_DEF)

check-vt-selftest:
	$(PYTHON) scripts/check_vt.py tests/cases/vt/slvt_heavy.def; test $$? -eq 1

equivalence: place
	$(EQUIV_CHECK)

image: place
	@mkdir -p $(dir $(PLACED_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(PLACED_IMAGE) \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
	@echo "image: $(PLACED_IMAGE)"
