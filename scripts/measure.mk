# Measurements

# The database of each level, the placed one unless another stage or build folder is named
MEASURE_STAGE ?= place
MEASURE_ROOT ?= build
measure_db = $(MEASURE_ROOT)/$(1)/$(MEASURE_STAGE).odb

# The commit that names each run, marked where the checkout holds changes
RUN_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- 2>/dev/null || echo " with changes")

# Run one measurement script: $(call measure_run,LEVEL,SCRIPT,DATABASE,STAGE,LOG,EXTRA_ENV)
measure_run = mkdir -p build/$(1)/logs && $(6) \
	LEVEL=$(1) BUILD_ROOT=build BUILD_DIR=build/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc RUN_COMMIT="$(RUN_COMMIT)" MEASURE_DB=$(3) \
	MEASURE_STAGE=$(4) $(PNR) -exit -no_splash scripts/$(2).tcl > build/$(1)/logs/$(5).log 2>&1

# Run a script on every level, partitions first, and print its verdicts
define measure_levels
	@failed=""; \
	for level in $(LAYOUT_LEVELS); do \
		echo "$(1) of $$level on $(call measure_db,$$level)"; \
		$(call measure_run,$$level,$(1),$(call measure_db,$$level),$(MEASURE_STAGE),$(1)_$(MEASURE_STAGE)) \
			|| failed="$$failed $$level"; \
		grep -E "^(PASS|FAIL|OPEN|NOTE|  |Report)" build/$$level/logs/$(1)_$(MEASURE_STAGE).log; \
	done; \
	test -z "$$failed" || { echo "$(1): failed at$$failed"; exit 1; }
endef

# Run a script on a bad case, which must fail on the named figure. A crash also exits non-zero, so
# only the script's own verdict counts as the expected failure.
define measure_bad
	@if $(call measure_run,slice,$(1),$(2),bad,$(1)_bad,MEASURE_PENDING=/dev/null); then \
		cat build/slice/logs/$(1)_bad.log; echo "$(1): the bad case passed"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL|OPEN)" build/slice/logs/$(1)_bad.log || true
	@grep -q "^FAIL $(3):" build/slice/logs/$(1)_bad.log \
		|| { tail -n 20 build/slice/logs/$(1)_bad.log; echo "$(1): the check did not finish"; exit 1; }
	@echo "$(1): the bad case failed as it must"
endef

.PHONY: check-gating check-gating-bad check-vt check-vt-bad

# Gated flops and SLVT share
check-gating:
	$(call measure_levels,check_gating)

check-gating-bad:
	$(call measure_bad,check_gating,tests/cases/bad_clocking.def,gated_flops)

check-vt:
	$(call measure_levels,check_vt)

check-vt-bad:
	$(call measure_bad,check_vt,tests/cases/bad_clocking.def,slvt_share)
