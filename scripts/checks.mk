# Scan and reset checks by simulation

# Netlist of the scan shift run and the stage that writes it, with its chain list
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_STAGE ?= place
SCAN_CHAIN_LIST ?= $(SCAN_CHAINS)
SCAN_OUT := $(BUILD)/scan
SCAN_TIMEOUT_S ?= 600
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --top $(TOP) --kit-models $(CELL_MODELS) \
  --models $(TB_MODELS) --timeout $(SCAN_TIMEOUT_S) --simulator '$(call SIM_NETLIST_RUN,{top},{files})' \
  --spare-prefix $(SPARE_PREFIX)_
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/settings.tcl)

# Reset testbench on the RTL
XCHECK_OUT := $(SCAN_OUT)/xcheck
XCHECK_FILES = $(TB_MODELS) $(RTL_FILES) tb/reset_xcheck_tb.sv

# Run a reset testbench with $(call XCHECK_RUN,file list,log), passing when its last line is XCHECK PASS
define XCHECK_RUN
start=$$(date +%s); \
$(call SIM_CHECK_RUN,reset_xcheck_tb,$(1)) > $(2) 2>&1; status=$$?; \
grep '^xcheck:\|^XCHECK' $(2); \
echo "xcheck: simulation exit $$status after $$(( $$(date +%s) - start )) s, log $(2)"; \
test $$status -eq 0 && test "$$(grep -v '^\s*$$' $(2) | tail -n 1)" = "XCHECK PASS" && ! grep -q '^XCHECK FAIL' $(2)
endef

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest

scan-sim: $(SCAN_STAGE)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) --work $(SCAN_OUT)/shift \
	  --results $(SCAN_OUT)/shift/results.json

scan-sim-selftest: $(SCAN_STAGE)
	$(PYTHON) scripts/scan_shift_selftest.py --case tests/cases/scan/chain_faults.json --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAIN_LIST) --work $(SCAN_OUT)/selftest -- $(SCAN_SHIFT)

xcheck:
	@mkdir -p $(XCHECK_OUT)
	@printf '%s\n' $(abspath $(XCHECK_FILES)) > $(XCHECK_OUT)/files.f
	@$(call XCHECK_RUN,$(XCHECK_OUT)/files.f,$(XCHECK_OUT)/xcheck.log)

# The RTL copy with one reset taken out must fail the same run
xcheck-selftest:
	@rm -rf $(XCHECK_OUT)/selftest && mkdir -p $(XCHECK_OUT)/selftest
	@$(PYTHON) scripts/xcheck_selftest.py --case tests/cases/xcheck/apb_ready_unreset.json \
	  --out $(XCHECK_OUT)/selftest --files $(abspath $(XCHECK_FILES))
	@if $(call XCHECK_RUN,$(XCHECK_OUT)/selftest/files.f,$(XCHECK_OUT)/selftest/xcheck.log); then \
	  echo "MISS  an unreset control register passed the reset check"; exit 1; fi
	@$(PYTHON) scripts/xcheck_selftest.py --case tests/cases/xcheck/apb_ready_unreset.json \
	  --out $(XCHECK_OUT)/selftest --judge $(XCHECK_OUT)/selftest/xcheck.log

# Wrap-around halo link on the hand-off views

WRAP_ROUTE ?= tests/cases/wrap/route.json
WRAP_LEF ?= $(FINAL_LEF)
WRAP_SLOW_VIEW ?= $(FINAL_DIR)/$(TOP)_slow.lib
WRAP_FAST_VIEW ?= $(FINAL_DIR)/$(TOP)_fast.lib
WRAP_OUT := $(BUILD)/wrap
WRAP_THREADS ?= 4
WRAP_LINK = $(PYTHON) scripts/wrap_link.py --lef $(WRAP_LEF) --slow-view $(WRAP_SLOW_VIEW) --fast-view $(WRAP_FAST_VIEW) \
  --slow-libs "$(LAYOUT_LIBS)" --fast-libs "$(FAST_LIBS)" --platform-dir $(PLATFORM_DIR) \
  --timer '$(call PNR_RUN,{script},{log})' --log-rules tools/log_rules.txt

.PHONY: wrap-views wrap-link wrap-link-selftest

wrap-link wrap-link-selftest: PNR_THREADS = $(WRAP_THREADS)

# Check that the views exist, without building them: make handoff writes them
wrap-views:
	@for view in $(WRAP_LEF) $(WRAP_SLOW_VIEW) $(WRAP_FAST_VIEW); do \
	  test -f $$view || { echo "wrap: missing hand-off view $$view (make handoff writes it)"; exit 1; }; done

wrap-link: wrap-views
	@$(WRAP_LINK) --route $(WRAP_ROUTE) --work $(WRAP_OUT)/link

# A route with no repeater after the one at the transmit pin must fail on setup slack, with every
# input, run and report in place
wrap-link-selftest: wrap-views
	@if $(WRAP_LINK) --route tests/cases/wrap/bare_wire.json --work $(WRAP_OUT)/selftest; then \
	  echo "MISS  the link check passed a route of bare wire"; exit 1; fi
	@grep -q '^FAIL slack: .* setup slack' $(WRAP_OUT)/selftest/wrap_link.rpt \
	  && ! grep -q '^FAIL \(input\|run\|report\|path\):' $(WRAP_OUT)/selftest/wrap_link.rpt \
	  || { echo "MISS  the link check failed on the route of bare wire, but not on setup slack"; exit 1; }
	@echo "wrap: self-test passed, the route of bare wire fails on setup slack"

# Hand-off views, each read in a fresh session

VIEW_FILES := $(TOP).def $(TOP).lef $(TOP).v $(TOP).gds \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) $(foreach mode,$(MODES),$(TOP)_$(mode).sdc)
VIEWS_OUT := $(BUILD)/views
VIEW_CHECK = $(PYTHON) scripts/wrap_link.py --top $(TOP) --macro-list $(MACRO_LIST) \
  --slow-libs "$(LAYOUT_LIBS)" --fast-libs "$(FAST_LIBS)" --platform-dir $(PLATFORM_DIR) \
  --timer '$(call PNR_RUN,{script},{log})' --log-rules tools/log_rules.txt --gds-python '$(GDS_PYTHON)'

.PHONY: handoff-views handoff-check handoff-check-selftest macro-table

handoff-check handoff-check-selftest: PNR_THREADS = $(WRAP_THREADS)

# Check that the views exist, without building them: make handoff writes them
handoff-views:
	@for view in $(addprefix $(FINAL_DIR)/,$(VIEW_FILES)); do \
	  test -f $$view || { echo "views: missing hand-off view $$view (make handoff writes it)"; exit 1; }; done

handoff-check: handoff-views
	@$(VIEW_CHECK) --views $(FINAL_DIR) --work $(VIEWS_OUT)/check

# Views with a missing file, a cut Liberty, a wrong die, a constraint on no object, a fast view
# equal to the slow one and a SPEF without one loaded net must each fail the check
handoff-check-selftest: handoff-views
	@$(PYTHON) tests/views_selftest.py --cases tests/cases/views/faults.json --views $(FINAL_DIR) \
	  --work $(VIEWS_OUT)/selftest -- $(VIEW_CHECK)

# Placed macros of the final layout as a section of the bank map, printed for the document
MACRO_TABLE_RUN ?= signoff-7

macro-table:
	@$(PYTHON) scripts/macro_table.py --def $(FINAL_DEF) --macro-list $(MACRO_LIST) --run $(MACRO_TABLE_RUN)

# Liberty views of the final layout against another release's, pin by pin
OLD_VIEWS ?=
LIBERTY_DELTA_OUT := $(BUILD)/liberty_delta

.PHONY: liberty-delta liberty-delta-selftest

liberty-delta: handoff
	@test -n "$(OLD_VIEWS)" || { echo "liberty-delta: give OLD_VIEWS, the folder of the other release's views"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "liberty-delta: $$corner"; \
	  $(PYTHON) scripts/liberty_delta.py $(OLD_VIEWS)/$(TOP)_$$corner.lib $(FINAL_DIR)/$(TOP)_$$corner.lib || exit 1; \
	done

# A view with one output pin left out must be refused
liberty-delta-selftest: handoff
	@mkdir -p $(LIBERTY_DELTA_OUT)
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); start = text.index('pin(\"cl_valid\")'); \
	  end = text.index('\n    }\n', start) + 7; open(sys.argv[2], 'w').write(text[:start] + text[end:])" \
	  $(FINAL_DIR)/$(TOP)_slow.lib $(LIBERTY_DELTA_OUT)/pin_left_out.lib
	@if $(PYTHON) scripts/liberty_delta.py $(FINAL_DIR)/$(TOP)_slow.lib $(LIBERTY_DELTA_OUT)/pin_left_out.lib \
	    > $(LIBERTY_DELTA_OUT)/selftest.log 2>&1; then \
	  echo "MISS  a view without cl_valid passed, see $(LIBERTY_DELTA_OUT)/selftest.log"; exit 1; \
	elif grep -q 'pin cl_valid only in' $(LIBERTY_DELTA_OUT)/selftest.log; then \
	  echo "liberty-delta-selftest: a view without cl_valid refused"; \
	else \
	  echo "MISS  the comparison failed without naming cl_valid, see $(LIBERTY_DELTA_OUT)/selftest.log"; exit 1; \
	fi
