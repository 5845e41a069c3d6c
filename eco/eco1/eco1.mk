# ECO 1 on release 1.1: boundary flag and revision field

ECO1 := eco/eco1
ECO1_OUT := $(BUILD)/$(TOP)_eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))

.PHONY: eco1-src

# Copy the frozen sources and apply the change to the copy
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
