# ECO 1 on release 1.1: boundary flag and revision field

ECO1 := eco/eco1
ECO1_OUT := $(BUILD)/$(TOP)_eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))

.PHONY: eco1-src eco1-vectors eco1-model-test eco1-bench eco1-cross eco1-cross-selftest eco1-function

# Copy the frozen sources and apply the change to the copy
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done

# Vectors of the bench's runs from the patched model
ECO1_CASES := tests/cases/eco1
ECO1_VECTOR_RUNS := workload random_1 random_2 limits skew halo_s0 halo_s5 config core_reset apb_reset \
                    back_to_back test_mode

eco1-vectors: eco1-src
	$(PYTHON) $(ECO1_SRC)/model/gen_vectors.py $(ECO1_CASES) $(addprefix --only ,$(ECO1_VECTOR_RUNS))

eco1-model-test: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# Patched and frozen sources of the bench
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TB_RTL))
ECO1_MODELS = $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(TB_MODELS))
ECO1_BENCH := $(ECO1_OUT)/bench
ECO1_CROSS := $(ECO1_OUT)/cross

# Run the bench once: $(call ECO1_RUN,file list,work folder,run,log,more plusargs)
ECO1_RUN = plusargs="+$$(echo $(3) | sed 's/,/ +/g') +period_ns=$(PERIOD_NS) $(5)"; \
  ( $(call SIM_RUN,clu_tb,$(1),$(2),$$plusargs) ) >$(4) 2>&1

# Each run passes when its last line is BENCH PASS
eco1-bench: eco1-src
	@mkdir -p $(ECO1_BENCH)/logs
	@printf '%s\n' $(ECO1_MODELS) $(ECO1_RTL) $(ECO1_SRC)/tb/clu_tb.sv >$(ECO1_BENCH)/clu_tb.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO1_BENCH)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  echo "eco1-bench: $$run"; \
	  start=$$(date +%s%N); \
	  $(call ECO1_RUN,$(ECO1_BENCH)/clu_tb.f,$(ECO1_BENCH)/clu_tb,$$run,$$log); \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep '^FIGURE\|^boundary records' $$log || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "  passed in $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAILED in $$milliseconds ms, see $$log"; grep -m 3 'BENCH FAIL\|%Error' $$log; \
	  fi; \
	done; \
	echo "eco1-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The patched bench must fail on the frozen RTL at bit 126 and at the ID read, and the frozen
# bench on the patched RTL at bit 126. Both use a run with boundary records in both edge columns.
ECO1_CROSS_RUN ?= test=halo_s0
PATCHED_BENCH_FIELDS := --expect boundary --expect revision
FROZEN_BENCH_FIELDS := --expect boundary --allow revision
FIELDS = $(PYTHON) $(ECO1)/failing_fields.py

# Keep the simulator running after $error, which stops it by default, so that a run shows every
# field that fails; the bench itself stops at its twentieth failure
ECO1_CROSS_PLUSARGS ?= +verilator+error+limit+1000

define ECO1_CROSS_LISTS
@mkdir -p $(ECO1_CROSS)
@printf '%s\n' $(ECO1_MODELS) $(TB_RTL) $(ECO1_SRC)/tb/clu_tb.sv >$(ECO1_CROSS)/patched_bench.f
@printf '%s\n' $(TB_MODELS) $(ECO1_RTL) tb/clu_tb.sv >$(ECO1_CROSS)/frozen_bench.f
endef

# Build and run both benches at once, to halve the wait
eco1-cross: eco1-src
	$(ECO1_CROSS_LISTS)
	@echo "eco1-cross: both benches on the other revision's RTL, $(ECO1_CROSS_RUN)"; \
	{ $(call ECO1_RUN,$(ECO1_CROSS)/patched_bench.f,$(ECO1_CROSS)/patched_bench,$(ECO1_CROSS_RUN),$(ECO1_CROSS)/patched_bench.log,$(ECO1_CROSS_PLUSARGS)); } & \
	{ $(call ECO1_RUN,$(ECO1_CROSS)/frozen_bench.f,$(ECO1_CROSS)/frozen_bench,$(ECO1_CROSS_RUN),$(ECO1_CROSS)/frozen_bench.log,$(ECO1_CROSS_PLUSARGS)); } & \
	wait; \
	echo "eco1-cross: patched bench on the frozen RTL"; \
	$(FIELDS) $(ECO1_CROSS)/patched_bench.log $(PATCHED_BENCH_FIELDS); first=$$?; \
	echo "eco1-cross: frozen bench on the patched RTL"; \
	$(FIELDS) $(ECO1_CROSS)/frozen_bench.log $(FROZEN_BENCH_FIELDS); second=$$?; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ] && echo "eco1-cross: 2 passed, 0 failed" \
	  || { echo "eco1-cross: a bench did not fail at its expected field"; exit 1; }

# The field check must refuse both benches of eco1-cross when they read the other revision's
# vectors: the patched bench on the frozen RTL then fails only at its checks of the vectors, and
# the frozen bench on the patched RTL passes
eco1-cross-selftest: eco1-src
	$(ECO1_CROSS_LISTS)
	@missed=0; \
	log=$(ECO1_CROSS)/selftest_patched_bench.log; \
	$(call ECO1_RUN,$(ECO1_CROSS)/patched_bench.f,$(ECO1_CROSS)/patched_bench,$(ECO1_CROSS_RUN),$$log,+cases=tests/cases $(ECO1_CROSS_PLUSARGS)); \
	if $(FIELDS) $$log $(PATCHED_BENCH_FIELDS); then \
	  echo "MISS  the patched bench on release 1.1's vectors passed the field check"; missed=$$((missed + 1)); \
	else \
	  echo "eco1-cross-selftest: the patched bench on release 1.1's vectors refused"; \
	fi; \
	log=$(ECO1_CROSS)/selftest_frozen_bench.log; \
	$(call ECO1_RUN,$(ECO1_CROSS)/frozen_bench.f,$(ECO1_CROSS)/frozen_bench,$(ECO1_CROSS_RUN),$$log,+cases=$(ECO1_CASES) $(ECO1_CROSS_PLUSARGS)); \
	if $(FIELDS) $$log $(FROZEN_BENCH_FIELDS); then \
	  echo "MISS  the frozen bench on the vectors of ECO 1 passed the field check"; missed=$$((missed + 1)); \
	else \
	  echo "eco1-cross-selftest: the frozen bench on the vectors of ECO 1 refused"; \
	fi; \
	echo "eco1-cross-selftest: $$((2 - missed)) passed, $$missed failed"; \
	[ $$missed -eq 0 ]

eco1-function: eco1-src
	$(SIGNOFF) run signoff/clu_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco1_function
