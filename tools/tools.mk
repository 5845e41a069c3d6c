# Tool commands of the flow

# Synthesis, like the layout stages, runs at one thread count so that it repeats exactly
override SYNTH_THREADS := 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN = SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_TOOL) --version

# Layout: $(call PNR_RUN,script,log), or PNR_BATCH followed by a script
PNR_TOOL := laypnr
PNR_BATCH = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit
PNR_RUN = $(PNR_BATCH) -log $(2) $(1)

# Layout stages: $(call STAGE_RUN,script,log), always at the same thread count
# Placement, the tree and the router give a different layout at another count, so the count is
# fixed here and a PNR_THREADS given for the checks leaves the stages alone.
override STAGE_THREADS := 8
STAGE_RUN = $(PNR_TOOL) -threads $(STAGE_THREADS) -no_splash -exit -log $(2) $(1)
PNR_VERSION = $(PNR_TOOL) --version

# Bounds of the layout tool's own tree builder, in ps: skew kept for the port budgets and
# the clock slew limit of sign-off, which the builder would otherwise spend on timing
PNR_CTS_ARGS := -max_skew 30 -max_slew 60
export PNR_CTS_ARGS

# Options of the layout tool's own hold repair: pad only the ends that miss the hold margin.
# By default it also pads ends that meet the margin narrowly, for coupling and variation
# (RSZ-9495); the constraints already carry 8 ps of hold uncertainty, the flow aims 5 ps past it,
# and on the first layout with the chains stitched by leaf that padding took 2,890 cells in the
# global-route stage on ends that met hold by 5 ps or more without them after extraction.
PNR_HOLD_ARGS := -hold_missed_only
export PNR_HOLD_ARGS

# Simulation
SIM_TOOL := poppy
SIM_VERSION = $(SIM_TOOL) --version
SIM_CHECK_THREADS ?= 3

# Four-state runs of the project's checks: $(call SIM_CHECK_RUN,top,file list), and the netlist form without timing
SIM_CHECK_RUN = $(SIM_TOOL) sim --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) --top $(1) -f $(2)
SIM_NETLIST_RUN = $(SIM_TOOL) sim --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) -nospecify --top $(1) -f $(2)

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_VERSION = $(EQUIV_TOOL) --version
EQUIV_JOB = $(PYTHON) tools/equivalence_job.py

# Equivalence of the placed netlist and the RTL, run in the real folder $(EQUIV_DIR) with its inputs in in/
define EQUIV_CHECK
@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
@cp -r $(OUT)/synth/stages $(EQUIV_DIR)/in/stages
@$(PYTHON) scripts/remove_port.py --port scan_out $(PLACED_NETLIST) $(EQUIV_DIR)/in/net.v
@libs="$(realpath $(LAYOUT_LIBS)) $$(awk '!/^#/ {print $$3}' $(MACRO_LIST))"; \
  $(SYNTH_TOOL) ref --top $(TOP) $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 \
    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }; \
  $(EQUIV_JOB) --out $(EQUIV_DIR)/job.yaml --top $(TOP) --reference in/ref.v --netlist in/net.v \
    --hints in/stages --libs $$libs --clocks clk pclk --constants scan_en=0 \
    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
  echo "equivalence: exit $$status (0 equal, 1 not equal, 2 no answer, 3 to 5 refused or not run)"; exit $$status
endef
