# ECO 1 on release 1.1: boundary flag and revision field

ECO1 := eco/eco1
ECO1_OUT := $(BUILD)/$(TOP)_eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))

.PHONY: eco1-src eco1-vectors eco1-model-test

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
