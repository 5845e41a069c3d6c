# ECO 1 on release 1.1: boundary flag and revision field

ECO1 := eco/eco1
ECO1_OUT := $(BUILD)/$(TOP)_eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))

.PHONY: eco1-src eco1-vectors eco1-model-test eco1-bench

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
