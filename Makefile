# Build of Combahee-CLU

include tools/tools.mk
include flow/flow.mk
-include tb/tb.mk
include scripts/checks.mk

.DEFAULT_GOAL := help

.PHONY: help flow checks ci tool-versions signoff-function signoff-early signoff signoff-clu signoff-scripts readme-images

help:
	@echo "make platform                  macro library of the release in build/platform"
	@echo "make synth                     netlist and cell counts in $(OUT)/synth"
	@echo "make floorplan                 outline, macros, pins, taps, grid and scan flops"
	@echo "make place                     placed design, scan chains and timing reports"
	@echo "make image                     picture of the placed layout in $(PLACED_IMAGE)"
	@echo "make flow                      placement and its picture"
	@echo "make equivalence               placed netlist against the RTL"
	@echo "make check-platform            withdrawn macro shapes stay out of the library"
	@echo "make check-floorplan           placed design against the floorplan and scan plan"
	@echo "make check-floorplan-selftest  the floorplan check on the bad inputs of tests/cases/floorplan"
	@echo "make check-layout-selftest     the flow's own layout checks on bad inputs"
	@echo "make check-scan-tree           chains of the tree stage: each leaf's flops together, as planned"
	@echo "make check-scan-tree-selftest  that check on the bad chain lists of tests/cases/scan_tree"
	@echo "make check-floorplan-final     the floorplan, scan and leaf-order check on the final layout"
	@echo "make check-vt                  SLVT share of the placed design"
	@echo "make check-vt-final            SLVT share of the final layout, against the 25% bar"
	@echo "make scan-sim                  scan shift of the placed netlist through all 16 chains"
	@echo "make scan-sim-selftest         the scan shift check on the stitching faults of tests/cases/scan"
	@echo "make xcheck                    four-state reset check of the RTL outputs"
	@echo "make xcheck-selftest           the reset check on an RTL copy with one reset taken out"
	@echo "make checks                    all checks of the layout flow"
	@echo "make saturation                every counter past its largest value, on the RTL"
	@echo "make counters-selftest         the counter checks on RTL copies with one fault each"
	@echo "make revision-selftest         the bench's revision 1 checks on RTL copies with the boundary or revision logic changed"
	@echo "make owner-depth               the deepest seed-list entry that shares a bin with the first seed"
	@echo "make owner-depth-selftest      the depth proof on a claim one entry too shallow"
	@echo "make transfer                  presetn at every cycle of a configuration transfer"
	@echo "make transfer-selftest         the transfer checks on a fast pclk and on a mixed set"
	@echo "make reset-read                counter reads and STATUS across rst_n and presetn, on the RTL"
	@echo "make reset-read-selftest       the reset read checks on RTL copies with one fault each"
	@echo "make wrap-link                 timing of the sector 5 to sector 0 halo link on the hand-off views"
	@echo "make wrap-link-selftest        the link check on a route without repeaters"
	@echo "make handoff-check             every hand-off view read in a fresh session"
	@echo "make handoff-check-selftest    the view check on missing, cut and wrong views"
	@echo "make macro-table               placed macros of the final layout, as a section of the bank map"
	@echo "make liberty-delta OLD_VIEWS=D timing views against another release's, pin by pin by port group"
	@echo "make liberty-delta-selftest    the comparison on a view with one pin left out"
	@echo "make closure-report            worst paths, port groups, clocks and hold cells of the final layout"
	@echo "make hold-cause-selftest       the hold-cause classifier on the reports of tests/cases/hold_cause"
	@echo "make eco                       timing ECO on the routed database"
	@echo "make signoff-function          sign-off of the bench, coverage and mutants on the RTL"
	@echo "make signoff-early             sign-off of constraints and taps on the placed design"
	@echo "make signoff                   GDS and hand-off views, the project's scripts and the sign-off"
	@echo "make spare-image               picture of the die with the spare cell groups marked"
	@echo "make readme-images             the small layout pictures of doc/images"
	@echo "make ci                        the checks of continuous integration"
	@echo "make tool-versions             versions of the tools, as tools/README.rst lists them"

flow: place image

checks: check-platform check-vt-selftest check-floorplan check-floorplan-selftest check-layout-selftest \
  check-vt equivalence scan-sim scan-sim-selftest xcheck xcheck-selftest check-scan-tree check-scan-tree-selftest

ci: checks hold-cause-selftest model-test bench ring saturation counters-selftest revision-selftest owner-depth owner-depth-selftest \
  transfer transfer-selftest reset-read reset-read-selftest signoff-function signoff-early

# Sign-off command runs, each in its own folder
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

signoff-function:
	$(SIGNOFF) run signoff/clu.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function

# Small pictures for the documents, with a 64-colour palette
readme-images: image routed-image spare-image
	convert $(PLACED_IMAGE) -resize 50% -colors 64 PNG8:doc/images/clu_placed.png
	convert $(ROUTED_IMAGE) -colors 64 PNG8:doc/images/clu_routed.png
	convert $(SPARE_IMAGE) -colors 64 PNG8:doc/images/clu_spares.png

# Project scripts on the final layout, then the whole sign-off
signoff-scripts: handoff
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_STAGE=final SCAN_CHAIN_LIST=$(CTS_SCAN_CHAINS)
	$(MAKE) xcheck ring check-floorplan check-floorplan-final check-vt check-vt-final equivalence-final wrap-link wrap-link-selftest \
	  handoff-check handoff-check-selftest closure-report

# The sign-off and the project's scripts on the same layout; make -j2 signoff runs them side by side
signoff: signoff-scripts signoff-clu

signoff-clu: handoff
	$(SIGNOFF) run signoff/clu.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/clu

signoff-early: place
	$(SIGNOFF) run signoff/clu.toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

tool-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)
	@echo "OpenROAD $$($(OPENROAD) -version 2>&1 | tail -1)"
