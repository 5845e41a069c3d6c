# ECO 1 layout: the change on release 1.1's routed database, its views and checks

ECO1_BASE_SHA256 := 5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43
ECO1_BASE_OUT := $(BUILD)/$(TOP)
ECO1_BASE_DB := $(ECO1_BASE_OUT)/final/$(TOP).odb
ECO1_BASE_DEF := $(ECO1_BASE_OUT)/final/$(TOP).def
ECO1_STAGE_DIR := $(ECO1_OUT)/eco1
ECO1_DB := $(ECO1_STAGE_DIR)/eco1.odb
ECO1_DEF := $(ECO1_STAGE_DIR)/eco1.def
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_FINAL_DIR := $(ECO1_OUT)/final

# The main flow's targets on the ECO's build folder, with the patched RTL, the ECO database as the
# final stage's start, and the floorplan, tree and chain list of release 1.1
ECO1_MAKE = $(MAKE) --no-print-directory OUT=$(ECO1_OUT) RTL_FILES="$(ECO1_RTL_FILES)" FINAL_SOURCE_DB=$(ECO1_DB) FINAL_STAGE= \
  FLOORPLAN_DEF=$(ECO1_BASE_OUT)/floorplan/floorplan.def CTS_DEF=$(ECO1_BASE_OUT)/cts/cts.def \
  CTS_SCAN_CHAINS=$(ECO1_BASE_OUT)/cts/scan_chains.txt SYNC_LIST=$(ECO1_BASE_OUT)/synth/sync_instances.txt \
  SCAN_OUT=$(ECO1_OUT)/scan WRAP_OUT=$(ECO1_OUT)/wrap VIEWS_OUT=$(ECO1_OUT)/views

.PHONY: eco1-synth eco1-base-guard eco1 eco1-paths eco1-equivalence eco1-scripts

# Patched RTL through the frozen synthesis script, for the sign-off's equivalence check
eco1-synth: eco1-src
	@$(ECO1_MAKE) synth

# Stop unless the rebuilt base is release 1.1's layout
eco1-base-guard: final
	@$(call eco_base_guard,$(ECO1_BASE_DEF),$(ECO1_BASE_SHA256))

# Change the routed database, then write the final layout and hand-off views of revision 1
eco1: eco1-base-guard
	@mkdir -p $(ECO1_STAGE_DIR) $(ECO1_OUT)/logs
	@ECO1_BASE_DB=$(ECO1_BASE_DB) ECO1_DB=$(ECO1_DB) ECO1_DEF=$(ECO1_DEF) ECO1_REPORT_DIR=$(ECO1_STAGE_DIR)/reports \
	  $(PYTHON) flow/stamp.py --stamp $(ECO1_OUT)/stamps/eco1.json \
	  --inputs $(ECO1_BASE_DB) $(SDC_FILES) $(CORNER_COMMON) eco/eco1/eco1.tcl \
	  --values "$(LAYOUT_LIBS)" "$(FAST_LIBS)" --outputs $(ECO1_DB) $(ECO1_DEF) -- \
	  $(call STAGE_RUN,eco/eco1/eco1.tcl,$(ECO1_OUT)/logs/eco1.log)
	@$(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(ECO1_OUT)/logs/eco1.log
	@cat $(ECO1_STAGE_DIR)/reports/new_paths.rpt
	@$(ECO1_MAKE) handoff

# Slack of the paths through the new cells in each mode at each corner, each in its own session
eco1-paths: eco1
	@for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  REPORT_MODE=$$mode VIEW_CORNER=$$corner REPORT_SPEF=$(ECO1_FINAL_DIR)/$(TOP)_$$corner.spef \
	    FINAL_DB=$(ECO1_FINAL_DIR)/$(TOP).odb REPORT_FILE=$(ECO1_STAGE_DIR)/paths_$${mode}_$$corner.rpt \
	    $(call PNR_RUN,eco/eco1/eco1_paths.tcl,$(ECO1_OUT)/logs/paths_$${mode}_$$corner.log) > /dev/null 2>&1 \
	    || { tail -5 $(ECO1_OUT)/logs/paths_$${mode}_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py --rules tools/log_rules.txt $(ECO1_OUT)/logs/paths_$${mode}_$$corner.log || exit 1; \
	done; done
	@head -1 $(ECO1_STAGE_DIR)/paths_func_slow.rpt
	@for report in $(ECO1_STAGE_DIR)/paths_*.rpt; do tail -n +2 $$report; done

# Equivalence of the ECO's final netlist and the patched RTL
eco1-equivalence: eco1 eco1-synth
	@$(ECO1_MAKE) equivalence-final

# The project's scripts on the ECO's final layout
eco1-scripts: eco1 eco1-synth eco1-paths
	$(ECO1_MAKE) scan-sim SCAN_NETLIST=$(ECO1_FINAL_DIR)/$(TOP).v SCAN_STAGE=final SCAN_CHAIN_LIST=$(ECO1_BASE_OUT)/cts/scan_chains.txt
	$(ECO1_MAKE) xcheck check-floorplan-final equivalence-final wrap-link handoff-check closure-report

# Pictures of the new cells with only their nets' wires, for the run record
.PHONY: eco1-images

eco1-images: eco1
	@mkdir -p $(ECO1_OUT)/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO1_FINAL_DIR)/$(TOP).def IMAGE_DIR=$(ECO1_OUT)/images \
	  $(OPENROAD) -no_splash -exit eco/eco1/eco1_image.tcl > $(ECO1_OUT)/logs/images.log 2>&1 \
	  || { tail -20 $(ECO1_OUT)/logs/images.log; exit 1; }
	for group in boundary revision; do \
	  convert $(ECO1_OUT)/images/eco1_$$group.png -colors 64 PNG8:doc/images/eco1_$$group.png; done
