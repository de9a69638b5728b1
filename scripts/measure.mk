# Measurements

# The database of each level, the placed one unless another stage or build folder is named
MEASURE_STAGE ?= place
MEASURE_ROOT ?= build
measure_db = $(MEASURE_ROOT)/$(1)/$(MEASURE_STAGE).odb

# The top of a measured run and the levels under it, partitions first: the engine, revision B0
# (engine_b0) or a partition alone
FLAT_LEVEL ?= engine
FLAT_PARTS_engine := slice dispatch engine
FLAT_PARTS_engine_b0 := slice dispatch engine_b0
FLAT_PARTS_slice := slice
FLAT_PARTS_dispatch := dispatch
MEASURE_LEVELS = $(or $(FLAT_PARTS_$(FLAT_LEVEL)),$(error FLAT_LEVEL=$(FLAT_LEVEL) names no level))

# The commit that names each run, marked where the checkout holds changes
RUN_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- 2>/dev/null || echo " with changes")

# Run one measurement script: $(call measure_run,LEVEL,SCRIPT,DATABASE,STAGE,LOG,EXTRA_ENV)
measure_run = mkdir -p build/$(1)/logs && $(6) \
	LEVEL=$(1) BUILD_ROOT=$(MEASURE_ROOT) REPORT_ROOT=build BUILD_DIR=build/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SDC_FILE=constraints/$(call design_of,$(1)).sdc RUN_COMMIT="$(RUN_COMMIT)" MEASURE_DB=$(3) \
	EXTRACTOR=$(OPENROAD) \
	MEASURE_STAGE=$(4) $(PNR) -exit -no_splash scripts/$(2).tcl > build/$(1)/logs/$(5).log 2>&1

# Run a script on every measured level, partitions first, and print its verdicts
define measure_levels
	@failed=""; \
	$(foreach level,$(MEASURE_LEVELS),\
		echo "$(1) of $(level) on $(call measure_db,$(level))"; \
		$(call measure_run,$(level),$(1),$(call measure_db,$(level)),$(MEASURE_STAGE),$(1)_$(MEASURE_STAGE)) \
			|| failed="$$failed $(level)"; \
		grep -E "^(PASS|FAIL|OPEN|NOTE|  |Report)" build/$(level)/logs/$(1)_$(MEASURE_STAGE).log;) \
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

# Each level's netlist and parasitics for flat timing, written from its database unless others
# are named
FLAT_CLOCK_TREE ?= $(if $(filter place,$(MEASURE_STAGE)),0,1)
$(foreach level,$(LAYOUTS),$(eval FLAT_NETLIST_$(level) ?= build/$(level)/flat/$(MEASURE_STAGE).v))
$(foreach level,$(LAYOUTS),$(eval FLAT_SPEF_$(level) ?= build/$(level)/flat/$(MEASURE_STAGE).spef))

# Where each level's parasitics go in a flat run
FLAT_PATHS_slice := $(if $(filter engine,$(call design_of,$(FLAT_LEVEL))),u_slice_0 u_slice_1 u_slice_2 u_slice_3,-)
FLAT_PATHS_dispatch := $(if $(filter engine,$(call design_of,$(FLAT_LEVEL))),u_dispatch,-)
FLAT_PATHS_engine := -
FLAT_PATHS_engine_b0 := -
flat_env = FLAT_TOP=$(LAYOUT_CELL_$(FLAT_LEVEL)) FLAT_SDC=constraints/$(call design_of,$(FLAT_LEVEL)).sdc \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	FLAT_NETLISTS="$(foreach level,$(FLAT_PARTS_$(FLAT_LEVEL)),$(FLAT_NETLIST_$(level)))" \
	FLAT_SPEFS="$(foreach level,$(FLAT_PARTS_$(FLAT_LEVEL)),$(foreach path,$(FLAT_PATHS_$(level)),$(path) $(FLAT_SPEF_$(level))))"

# Run a flat script at both corners
define flat_corners
	@failed=""; \
	for corner in slow fast; do \
		echo "$(1) of $(FLAT_LEVEL) at the $$corner corner, $(MEASURE_STAGE) inputs"; \
		$(call measure_run,$(FLAT_LEVEL),$(1),-,$(MEASURE_STAGE),$(1)_$${corner}_$(MEASURE_STAGE),$(flat_env) FLAT_CORNER=$$corner) \
			|| failed="$$failed $$corner"; \
		grep -E "^(PASS|FAIL|OPEN|NOTE|  |Report)" build/$(FLAT_LEVEL)/logs/$(1)_$${corner}_$(MEASURE_STAGE).log; \
	done; \
	test -z "$$failed" || { echo "$(1): failed at$$failed"; exit 1; }
endef

# Bad case of the flat scripts, a clock through 24 buffers and a data path through 48
bad_timing_env = FLAT_TOP=hje_slice FLAT_SDC=tests/cases/bad_timing.sdc FLAT_CLOCK_TREE=1 \
	FLAT_NETLISTS=tests/cases/bad_timing.v FLAT_SPEFS="" FLAT_CORNER=slow MEASURE_PENDING=/dev/null

.PHONY: flat-inputs flat-timing flat-timing-bad check-clocks check-clocks-bad

flat-inputs:
	@$(foreach level,$(MEASURE_LEVELS),\
		echo "flat inputs of $(level) from $(call measure_db,$(level))"; \
		$(call measure_run,$(level),flat_inputs,$(call measure_db,$(level)),$(MEASURE_STAGE),flat_inputs_$(MEASURE_STAGE),\
			FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE)) \
			|| { tail -n 20 build/$(level)/logs/flat_inputs_$(MEASURE_STAGE).log; exit 1; };) true

flat-timing:
	$(call flat_corners,flat_timing)

flat-timing-bad:
	@if $(call measure_run,slice,flat_timing,-,bad,flat_timing_bad,$(bad_timing_env)); then \
		cat build/slice/logs/flat_timing_bad.log; echo "flat-timing-bad: the bad case passed"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL|OPEN)" build/slice/logs/flat_timing_bad.log || true
	@grep -q "^FAIL flat_setup_slow:" build/slice/logs/flat_timing_bad.log \
		|| { tail -n 20 build/slice/logs/flat_timing_bad.log; echo "flat-timing-bad: the check did not finish"; exit 1; }
	@echo "flat-timing-bad: the bad case failed as it must"

check-clocks:
	$(call flat_corners,check_clock_tree)

check-clocks-bad:
	@if $(call measure_run,slice,check_clock_tree,-,bad,check_clock_tree_bad,$(bad_timing_env)); then \
		cat build/slice/logs/check_clock_tree_bad.log; echo "check-clocks-bad: the bad case passed"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL|OPEN)" build/slice/logs/check_clock_tree_bad.log || true
	@grep -q "^FAIL partition_skew:" build/slice/logs/check_clock_tree_bad.log \
		|| { tail -n 20 build/slice/logs/check_clock_tree_bad.log; echo "check-clocks-bad: the check did not finish"; exit 1; }
	@echo "check-clocks-bad: the bad case failed as it must"

# Record the workload's activity on every level's netlist at once, from the first probe beat to the
# end of the run (full load), and again over an idle window added at its end
POWER_DIR := build/power
POWER_RUN := $(MEASURE_STAGE)$(if $(filter-out engine,$(FLAT_LEVEL)),_$(FLAT_LEVEL))
POWER_IDLE_CYCLES ?= 1000
POWER_CLOCK_TREE ?= $(FLAT_CLOCK_TREE)
POWER_SCOPES_slice := hje_tb/dut/u_slice_0 hje_tb/dut/u_slice_1 hje_tb/dut/u_slice_2 hje_tb/dut/u_slice_3
POWER_SCOPES_dispatch := hje_tb/dut/u_dispatch
POWER_SCOPES_engine := hje_tb/dut
POWER_SCOPES_engine_b0 := hje_tb/dut
POWER_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# Testbench built from the RTL of the netlists, which gives the windows' times
POWER_BENCH ?= build/engine/sim/verilator/Vhje_tb

# The kit's cell models in all three flavours, with the primitives once and first, because the
# simulator takes an unnamed instance only of a primitive that it has already read
$(POWER_DIR)/cells/models.f: scripts/measure.mk
	@mkdir -p $(@D)
	@sed -n '/^primitive/,/^endprimitive/p' $(POWER_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(@D)/primitives.v
	@for file in $(POWER_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
		for flavour in R L SL; do \
			sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
				> $(@D)/$${flavour}_$$(basename $$file); \
		done; \
	done
	@for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(POWER_CELL_MODELS)/empty.v; done > $(@D)/physical.v
	@ls $(@D)/primitives.v $(@D)/*_asap7sc7p5t_*.v $(@D)/physical.v > $@

power-activity: $(POWER_DIR)/cells/models.f $(POWER_BENCH)
	@echo "window times of the workload from $(POWER_BENCH)"
	@$(POWER_BENCH) +test=workload +idle_cycles=$(POWER_IDLE_CYCLES) > $(POWER_DIR)/windows.log
	@{ echo rtl/hje_pkg.sv; cat $<; ls sim/fake*.sv; \
		$(foreach level,$(MEASURE_LEVELS),echo $(FLAT_NETLIST_$(level));) \
		echo tb/hje_model_pkg.sv; echo tb/hje_tb.sv; } > $(POWER_DIR)/gates_$(POWER_RUN).f
	@full=$$(awk '/^FIGURE probe_start_ns/ {printf "%d", $$3 * 1000}' $(POWER_DIR)/windows.log); \
	idle=$$(awk '/^FIGURE idle_start_ns/ {printf "%d", $$3 * 1000}' $(POWER_DIR)/windows.log); \
	test -n "$$full" -a -n "$$idle" || { echo "power-activity: no window in $(POWER_DIR)/windows.log"; exit 1; }; \
	echo "gate-level workload of the $(MEASURE_STAGE) netlists of $(FLAT_LEVEL), full load from $$full ps and idle from $$idle ps"; \
	$(call sim_activity,$(POWER_DIR)/cache_$(POWER_RUN),$(POWER_DIR)/gates_$(POWER_RUN).f,hje_tb,\
		$(POWER_DIR)/full_$(POWER_RUN).saif,hje_tb.dut,$$full) +test=workload \
		> $(POWER_DIR)/full_$(POWER_RUN).log 2>&1; \
	$(call sim_activity,$(POWER_DIR)/cache_$(POWER_RUN)_idle,$(POWER_DIR)/gates_$(POWER_RUN).f,hje_tb,\
		$(POWER_DIR)/idle_$(POWER_RUN).saif,hje_tb.dut,$$idle) +test=workload +idle_cycles=$(POWER_IDLE_CYCLES) \
		> $(POWER_DIR)/idle_$(POWER_RUN).log 2>&1; \
	for window in full:probe_start_ns idle:idle_start_ns; do \
		log=$(POWER_DIR)/$${window%%:*}_$(POWER_RUN).log; \
		grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
			|| { tail -n 20 $$log; echo "power-activity: the $${window%%:*} run failed on the netlists"; exit 1; }; \
		grep -q "^FIGURE $${window#*:} " $$log && \
			test "$$(grep "^FIGURE $${window#*:} " $$log)" = "$$(grep "^FIGURE $${window#*:} " $(POWER_DIR)/windows.log)" \
			|| { echo "power-activity: $${window#*:} differs between the netlists and $(POWER_BENCH)"; exit 1; }; \
		echo "$${window%%:*} run passed, activity in $(POWER_DIR)/$${window%%:*}_$(POWER_RUN).saif"; \
	done

# Idle against full-load power of every level, partitions first, with the parasitics of
# POWER_SPEF_LEVEL where it is named
power_env = POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) POWER_FULL_SAIF=$(POWER_DIR)/full_$(POWER_RUN).saif \
	POWER_IDLE_SAIF=$(POWER_DIR)/idle_$(POWER_RUN).saif

.PHONY: power-activity check-power check-power-bad
check-power:
	@failed=""; \
	$(foreach level,$(MEASURE_LEVELS),\
		echo "check_power of $(level) on $(call measure_db,$(level))"; \
		$(call measure_run,$(level),check_power,$(call measure_db,$(level)),$(MEASURE_STAGE),check_power_$(MEASURE_STAGE),\
			$(power_env) POWER_SCOPES="$(POWER_SCOPES_$(level))" POWER_SPEF=$(POWER_SPEF_$(level))) \
			|| failed="$$failed $(level)"; \
		grep -E "^(PASS|FAIL|OPEN|NOTE|  |Report)" build/$(level)/logs/check_power_$(MEASURE_STAGE).log;) \
	test -z "$$failed" || { echo "check_power: failed at$$failed"; exit 1; }

# Bad case of an idle window in which the clock gate stays open, as busy as the full load
check-power-bad:
	@if $(call measure_run,slice,check_power,tests/cases/bad_clocking.def,bad,check_power_bad,\
		MEASURE_PENDING=/dev/null POWER_CLOCK_TREE=0 POWER_FULL_SAIF=tests/cases/bad_power.saif \
		POWER_IDLE_SAIF=tests/cases/bad_power.saif POWER_SCOPES=hje_tb/dut/u_slice_0); then \
		cat build/slice/logs/check_power_bad.log; echo "check-power-bad: the bad case passed"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL|OPEN)" build/slice/logs/check_power_bad.log || true
	@grep -q "^FAIL idle_power:" build/slice/logs/check_power_bad.log \
		|| { tail -n 20 build/slice/logs/check_power_bad.log; echo "check-power-bad: the check did not finish"; exit 1; }
	@echo "check-power-bad: the bad case failed as it must"

# Cells of every level by kind and by the stage that adds them, with the whole engine's sum
CELL_LEVELS ?= $(LAYOUT_LEVELS)

.PHONY: cell-origins
cell-origins:
	@echo "cell origins of $(CELL_LEVELS) in $(MEASURE_ROOT)"
	@mkdir -p build/engine/logs
	@CELL_LEVELS="$(CELL_LEVELS)" BUILD_ROOT=$(MEASURE_ROOT) REPORT_ROOT=build FLOW_DIR=flow RUN_COMMIT="$(RUN_COMMIT)" \
		$(PNR) -exit -no_splash -no_init scripts/cell_origins.tcl > build/engine/logs/cell_origins.log 2>&1 \
		|| { grep -E "^(Cell origins|Report|Error)" build/engine/logs/cell_origins.log; tail -n 5 build/engine/logs/cell_origins.log; exit 1; }
	@grep -E "^(Cell origins|Report)" build/engine/logs/cell_origins.log

# A level's hold buffers grouped by launch and capture: each mode at the fast corner, then the setup
# that the padded paths give up at the slow corner. HOLD_AT judges the need at another margin than
# the level's own, and HOLD_REPORT names the report.
HOLD_LEVEL ?= engine
HOLD_AT ?=
HOLD_REPORT ?= hold_groups
HOLD_MODES ?= func shift capture
HOLD_STAGE ?= final
hold_db = $(MEASURE_ROOT)/$(HOLD_LEVEL)/$(HOLD_STAGE).odb

.PHONY: hold-groups
hold-groups:
	@for mode in $(HOLD_MODES); do \
		echo "hold groups of $(HOLD_LEVEL) on $(hold_db), $$mode mode, fast corner"; \
		$(call measure_run,$(HOLD_LEVEL),hold_groups,$(hold_db),$(HOLD_STAGE),hold_groups_$${mode},HOLD_CORNER=fast HOLD_MODE=$$mode) \
			|| { tail -n 20 build/$(HOLD_LEVEL)/logs/hold_groups_$$mode.log; exit 1; }; \
		grep -E "^(Hold groups|Report)" build/$(HOLD_LEVEL)/logs/hold_groups_$$mode.log; \
	done
	@echo "hold groups of $(HOLD_LEVEL) on $(hold_db), setup at the slow corner"
	@$(call measure_run,$(HOLD_LEVEL),hold_groups,$(hold_db),$(HOLD_STAGE),hold_groups_setup,HOLD_CORNER=slow HOLD_MODES="$(HOLD_MODES)" HOLD_AT=$(HOLD_AT) HOLD_REPORT=$(HOLD_REPORT)) \
		|| { tail -n 20 build/$(HOLD_LEVEL)/logs/hold_groups_setup.log; exit 1; }
	@grep -E "^(Hold groups|Report)" build/$(HOLD_LEVEL)/logs/hold_groups_setup.log

# Cells of each level that its layout could do without: taps in empty row pieces, the scan_en tree
# against its load, and repair buffers whose nets keep their limits and slack once they are out
SURPLUS_LEVELS ?= $(LAYOUT_LEVELS)
SURPLUS_KINDS ?= taps scan_en slew placement setup
SURPLUS_STAGE ?= final

.PHONY: cell-surplus
cell-surplus:
	@for level in $(SURPLUS_LEVELS); do \
		for kind in $(SURPLUS_KINDS); do \
			echo "cell surplus of $$level, $$kind, on $(MEASURE_ROOT)/$$level/$(SURPLUS_STAGE).odb"; \
			$(call measure_run,$$level,cell_surplus,$(MEASURE_ROOT)/$$level/$(SURPLUS_STAGE).odb,$(SURPLUS_STAGE),cell_surplus_$$kind,SURPLUS_KIND=$$kind) \
				|| { tail -n 20 build/$$level/logs/cell_surplus_$$kind.log; exit 1; }; \
			grep -E "^(Cell surplus|Report)" build/$$level/logs/cell_surplus_$$kind.log; \
		done; \
	done
# Stage by stage, the latest clock paths of the flat run at the slow corner, with each clock net's
# wire on every layer from its own level's database
.PHONY: clock-stages
clock-stages:
	@$(foreach level,$(FLAT_PARTS_$(FLAT_LEVEL)),\
		echo "clock wires of $(level) in $(call measure_db,$(level))"; \
		$(call measure_run,$(level),clock_wires,$(call measure_db,$(level)),$(MEASURE_STAGE),clock_wires_$(MEASURE_STAGE)) \
			|| { tail -n 20 build/$(level)/logs/clock_wires_$(MEASURE_STAGE).log; exit 1; }; \
		grep -E "^(  |Report)" build/$(level)/logs/clock_wires_$(MEASURE_STAGE).log;)
	@echo "clock stages of $(FLAT_LEVEL) at the slow corner, $(MEASURE_STAGE) inputs"
	@$(call measure_run,$(FLAT_LEVEL),clock_stages,-,$(MEASURE_STAGE),clock_stages_slow_$(MEASURE_STAGE),$(flat_env) FLAT_CORNER=slow) \
		|| { tail -n 20 build/$(FLAT_LEVEL)/logs/clock_stages_slow_$(MEASURE_STAGE).log; exit 1; }
	@sed -n '/^group /,$$p' build/$(FLAT_LEVEL)/logs/clock_stages_slow_$(MEASURE_STAGE).log

# Clock network power of every level at full load and at idle, from the activity that
# power-activity records, partitions first
.PHONY: clock-power
clock-power:
	@failed=""; \
	$(foreach level,$(LAYOUT_LEVELS),\
		echo "clock power of $(level) on $(call measure_db,$(level))"; \
		$(call measure_run,$(level),clock_power,$(call measure_db,$(level)),$(MEASURE_STAGE),clock_power_$(MEASURE_STAGE),\
			$(power_env) POWER_SCOPES="$(POWER_SCOPES_$(level))" POWER_SPEF=$(POWER_SPEF_$(level))) \
			|| { failed="$$failed $(level)"; tail -n 5 build/$(level)/logs/clock_power_$(MEASURE_STAGE).log; }; \
		grep -E "^(  |Report)" build/$(level)/logs/clock_power_$(MEASURE_STAGE).log;) \
	test -z "$$failed" || { echo "clock_power: failed at$$failed"; exit 1; }
