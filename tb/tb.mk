# Simulation targets of clu

TB_BUILD ?= build/tb
TB_THREADS ?= 4
PYTHON ?= python3
PERIOD_NS ?= 1.111

TB_RTL = rtl/clu_pkg.sv $(filter-out rtl/clu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv))

# Runs of the sign-off bench, plusargs joined by commas
BENCH_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=limits test=skew \
              test=halo_s0 test=halo_s5 test=config test=core_reset test=apb_reset test=back_to_back \
              test=test_mode

# Simulator: $(call SIM_RUN,top,file list,work folder,plusargs) builds when needed and runs once
SIM_RUN ?= verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
           --top-module $(1) -f $(2) -Mdir $(3) -o $(1) >$(3).build.log 2>&1 \
           || { tail -n 30 $(3).build.log; exit 1; }; \
           $(3)/$(1) $(4)
SIM_LINT ?= verilator --lint-only --timing -Wall -Wno-fatal --top-module $(1) -f $(2)

.PHONY: vectors bench ring saturation counters-selftest model-test bench-lint

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

$(TB_BUILD)/clu_tb.f: $(TB_RTL) $(TB_MODELS) tb/clu_tb.sv | $(TB_BUILD)/logs
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) tb/clu_tb.sv >$@

$(TB_BUILD)/ring_tb.f: $(TB_RTL) $(TB_MODELS) tb/ring_tb.sv | $(TB_BUILD)/logs
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) tb/ring_tb.sv >$@

$(TB_BUILD)/saturation_tb.f: $(TB_RTL) $(TB_MODELS) tb/clu_tb.sv tb/saturation_tb.sv | $(TB_BUILD)/logs
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) tb/clu_tb.sv tb/saturation_tb.sv >$@

$(TB_BUILD)/logs:
	mkdir -p $@

bench-lint: $(TB_BUILD)/clu_tb.f
	$(call SIM_LINT,clu_tb,$<)

# Each run passes when its last line is BENCH PASS
bench: $(TB_BUILD)/clu_tb.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(TB_BUILD)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  echo "bench: $$run"; \
	  start=$$(date +%s%N); \
	  ( $(call SIM_RUN,clu_tb,$<,$(TB_BUILD)/clu_tb,$$plusargs) ) >$$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep '^FIGURE\|^boundary records' $$log || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "  passed in $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAILED in $$milliseconds ms, see $$log"; grep -m 3 'BENCH FAIL\|%Error' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ring: $(TB_BUILD)/ring_tb.f
	@log=$(TB_BUILD)/logs/ring.log; \
	( $(call SIM_RUN,ring_tb,$<,$(TB_BUILD)/ring_tb,+period_ns=$(PERIOD_NS)) ) >$$log 2>&1; \
	grep '^FIGURE\|^boundary records' $$log || true; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "ring: 1 passed, 0 failed"; \
	else \
	  echo "ring: 0 passed, 1 failed, see $$log"; grep -m 3 'BENCH FAIL\|%Error' $$log; exit 1; \
	fi

# Counter saturation on the RTL only: the bench in a wrapper that deposits the counters through the hierarchy
saturation: $(TB_BUILD)/saturation_tb.f
	@log=$(TB_BUILD)/logs/saturation.log; \
	( $(call SIM_RUN,saturation_tb,$<,$(TB_BUILD)/saturation_tb,+test=saturation +period_ns=$(PERIOD_NS)) ) >$$log 2>&1; \
	grep '^saturation_tb:\|^boundary records' $$log || true; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "saturation: 1 passed, 0 failed"; \
	else \
	  echo "saturation: 0 passed, 1 failed, see $$log"; grep -m 3 'BENCH FAIL\|%Error' $$log; exit 1; \
	fi

# Run each case of an RTL copy with one line changed: $(call FAULT_RUNS,cases,name). A case passes
# when its run fails with the message that the case expects.
FAULT = $(PYTHON) tb/rtl_fault.py

define FAULT_RUNS
@passed=0; failed=0; \
for case in $(1); do \
  work=$(TB_BUILD)/faults/$$(basename $$case .json); \
  top=$$($(FAULT) --case $$case --field top); \
  plusargs="$$($(FAULT) --case $$case --field plusargs) +period_ns=$(PERIOD_NS)"; \
  rm -rf $$work; \
  $(FAULT) --case $$case --out $$work --files $(TB_BUILD)/$$top.f || exit 1; \
  ( $(call SIM_RUN,$$top,$$work/files.f,$$work/$$top,$$plusargs) ) >$$work/run.log 2>&1; \
  if $(FAULT) --case $$case --judge $$work/run.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$(2): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: revision-selftest

# Each counter check must fail on its faulty RTL copy
COUNTER_FAULTS = $(sort $(wildcard tests/cases/counters/*.json))

counters-selftest: $(TB_BUILD)/clu_tb.f $(TB_BUILD)/ring_tb.f $(TB_BUILD)/saturation_tb.f
	$(call FAULT_RUNS,$(COUNTER_FAULTS),counters-selftest)

# The bench's checks of the boundary bit, of cl_data while cl_valid is low and of the ID revision
# must fail on RTL copies with the boundary or revision logic changed
REVISION_FAULTS = $(sort $(wildcard tests/cases/revision/*.json))

revision-selftest: $(TB_BUILD)/clu_tb.f
	$(call FAULT_RUNS,$(REVISION_FAULTS),revision-selftest)

# Configuration transfer cut by presetn, at 100 MHz and, in the self-test, at a pclk shorter than three clk periods
TRANSFER_PCLK_NS ?= 10.0
TRANSFER_SELFTEST_PCLK_NS ?= 3.0
TRANSFER_FAULT_TRIAL ?= 9

$(TB_BUILD)/config_transfer_tb.f: $(TB_RTL) $(TB_MODELS) tb/config_transfer_tb.sv | $(TB_BUILD)/logs
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) tb/config_transfer_tb.sv >$@

# Run the transfer testbench with $(call TRANSFER_RUN,plusargs,log). Its last line is TRANSFER PASS or
# TRANSFER FAIL, and a run that never printed its first line fails whatever the target expects.
TRANSFER_RUN = ( $(call SIM_RUN,config_transfer_tb,$(TB_BUILD)/config_transfer_tb.f,$(TB_BUILD)/config_transfer_tb,+period_ns=$(PERIOD_NS) $(1)) ) >$(2) 2>&1; \
  grep '^transfer: [0-9]* trials\|^TRANSFER' $(2) | head -n 6; \
  grep -q '^transfer: clk' $(2) || { echo "transfer: the testbench did not start, see $(2)"; tail -n 5 $(2); exit 1; }

.PHONY: transfer transfer-selftest

transfer: $(TB_BUILD)/config_transfer_tb.f
	@log=$(TB_BUILD)/logs/transfer.log; \
	$(call TRANSFER_RUN,+pclk_ns=$(TRANSFER_PCLK_NS),$$log); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "TRANSFER PASS" ] && ! grep -q 'TRANSFER FAIL' $$log; then \
	  echo "transfer: 1 passed, 0 failed"; \
	else \
	  echo "transfer: 0 passed, 1 failed, see $$log"; exit 1; \
	fi

# Each check must fire on its bad input: a pclk too fast for the hold of the transfer data,
# and a mixed set forced into the core
transfer-selftest: $(TB_BUILD)/config_transfer_tb.f
	@log=$(TB_BUILD)/logs/transfer_fast_pclk.log; \
	$(call TRANSFER_RUN,+pclk_ns=$(TRANSFER_SELFTEST_PCLK_NS),$$log); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "TRANSFER FAIL" ] && grep -q '^TRANSFER FAIL hold' $$log; then \
	  echo "transfer-selftest: pclk $(TRANSFER_SELFTEST_PCLK_NS) ns caught by the hold check"; \
	else \
	  echo "MISS  pclk $(TRANSFER_SELFTEST_PCLK_NS) ns passed the hold check, see $$log"; exit 1; \
	fi; \
	log=$(TB_BUILD)/logs/transfer_mixed_set.log; \
	$(call TRANSFER_RUN,+pclk_ns=$(TRANSFER_PCLK_NS) +fault_trial=$(TRANSFER_FAULT_TRIAL),$$log); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "TRANSFER FAIL" ] && grep -q '^TRANSFER FAIL set' $$log \
	   && grep -q '^TRANSFER FAIL latency' $$log && ! grep -q '^TRANSFER FAIL hold' $$log; then \
	  echo "transfer-selftest: mixed set in trial $(TRANSFER_FAULT_TRIAL) caught by the set and latency checks"; \
	else \
	  echo "MISS  a mixed set in trial $(TRANSFER_FAULT_TRIAL) passed the set check, see $$log"; exit 1; \
	fi; \
	echo "transfer-selftest: 2 passed, 0 failed"

# No list entry from OWNER_CLAIM on shares a bin with the first seed, and the script
# must find the placement that breaks the claim one index lower
OWNER_CLAIM ?= 10
OWNER_WRONG_CLAIM ?= 9

.PHONY: owner-depth owner-depth-selftest

owner-depth:
	$(PYTHON) tests/owner_depth.py --claim $(OWNER_CLAIM)

owner-depth-selftest:
	@output=$$($(PYTHON) tests/owner_depth.py --claim $(OWNER_WRONG_CLAIM) 2>&1); status=$$?; \
	echo "$$output" | tail -n 7; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^owner-depth: FAIL entry'; then \
	  echo "owner-depth-selftest: claim $(OWNER_WRONG_CLAIM) refused with a placement"; \
	else \
	  echo "MISS  claim $(OWNER_WRONG_CLAIM) was not refused, exit $$status"; exit 1; \
	fi

# Counter reads and STATUS across rst_n and presetn. The testbench sets the counters through the
# hierarchy, so it runs on the RTL only.
$(TB_BUILD)/reset_read_tb.f: $(TB_RTL) $(TB_MODELS) tb/reset_read_tb.sv | $(TB_BUILD)/logs
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) tb/reset_read_tb.sv >$@

.PHONY: reset-read reset-read-selftest

# The last line is RESET READ PASS or RESET READ FAIL, and a run that never printed its first line fails
reset-read: $(TB_BUILD)/reset_read_tb.f
	@log=$(TB_BUILD)/logs/reset_read.log; \
	start=$$(date +%s); \
	( $(call SIM_RUN,reset_read_tb,$<,$(TB_BUILD)/reset_read_tb,+period_ns=$(PERIOD_NS)) ) >$$log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^reset read: [0-9]\|^RESET READ' $$log | head -n 10; \
	grep -q '^reset read: clk' $$log || { echo "reset-read: the testbench did not start, see $$log"; tail -n 5 $$log; exit 1; }; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "RESET READ PASS" ] && ! grep -q 'RESET READ FAIL' $$log; then \
	  echo "reset-read: 1 passed, 0 failed in $$seconds s"; \
	else \
	  echo "reset-read: 0 passed, 1 failed in $$seconds s, see $$log"; exit 1; \
	fi

# Each check of the testbench must fail on its RTL copy with one line changed
RESET_READ_FAULTS = $(sort $(wildcard tests/cases/reset_read/*.json))

reset-read-selftest: $(TB_BUILD)/reset_read_tb.f
	$(call FAULT_RUNS,$(RESET_READ_FAULTS),reset-read-selftest)
