# Coriander-HJE build

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/layout.mk
-include scripts/measure.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := slice dispatch engine
BUILD := build
SIM_DIR := $(BUILD)/engine/sim

TOP_slice := hje_slice
TOP_dispatch := hje_dispatch
TOP_engine := hje_engine

# The engine is built around its partitions, which are hardened on their own
BOXES_slice :=
BOXES_dispatch :=
BOXES_engine := hje_slice hje_dispatch

# Equivalence settings
# The engine's divided clock needs the glitch rule off. Its reset passes the synchronizers and the
# partition pipeline, so it is held for the 16 cycles of the interface guide's Resets section.
CONTROL_RULE_slice := on
CONTROL_RULE_dispatch := on
CONTROL_RULE_engine := off
RESETS_slice := rst_n: 0
RESETS_dispatch := rst_n: 0
RESETS_engine := rst_n: 0, s_axil_aresetn: 0
RESET_CYCLES_slice := 4
RESET_CYCLES_dispatch := 4
RESET_CYCLES_engine := 16

# Partition views, once the layout has written them from the partition's current netlist
view_of = $(BUILD)/$(1)/views/$(TOP_$(1))_slow.lib
ENGINE_BLOCK_LIBS ?= $(foreach level,slice dispatch,\
	$(shell test $(call view_of,$(level)) -nt $(BUILD)/$(level)/synth.v && echo $(call view_of,$(level))))
EXTRA_LIBS_engine := $(ENGINE_BLOCK_LIBS)

# Read a key of a design file
json_list = $(shell python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))$(2)))' $(1))
design_files = $(call json_list,designs/$(1).json,["files"])

.PHONY: all synth $(addprefix synth-,$(LEVELS)) sim-verilator sim-four-state signoff-bench \
	$(addprefix early-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) equiv clean FORCE
.PRECIOUS: $(BUILD)/%/synth.inputs $(BUILD)/%/synth.v $(SIM_DIR)/bench.inputs
.SECONDEXPANSION:

all: synth

# A stamp is rewritten only when the hashes of its inputs change, so a file that is touched without
# a change of content starts nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))

$(BUILD)/%/synth.inputs: FORCE
	$(call stamp,$(call design_files,$*) constraints/$*.sdc tools/synth.tcl tools/tools.mk $(SYNTH_HOOK_$*) $(EXTRA_LIBS_$*),\
		$(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(THREADS) $(BOXES_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@echo "synthesis of $* into $(@D)"
	@rm -rf $(@D)/stages $(@D)/hints
	@printf '%s\n' $(abspath $(call design_files,$*)) > $(@D)/rtl.f
	@$(call synthesize,$*,$(TOP_$*),$(@D),$(@D)/rtl.f,constraints/$*.sdc,$(BOXES_$*),$(EXTRA_LIBS_$*)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D)/synth.log)

# Equivalence of each level's latest netlist with its RTL, which is the placed netlist with its scan
# chains once the layout has written one
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(firstword $(wildcard $(BUILD)/$(level)/place.v) $(BUILD)/$(level)/synth.v)))

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/synth.v $$(NETLIST_$$*)
	@echo "equivalence of $(NETLIST_$*) with the RTL of $(TOP_$*)"
	@printf '%s\n' $(abspath $(call design_files,$*)) > $(BUILD)/$*/rtl.f
	@$(call equiv_check,$(TOP_$*),$(NETLIST_$*),$(BUILD)/$*/rtl.f,$(BUILD)/$*/hints,$(BUILD)/$*/equiv,$(BOXES_$*),$(CONTROL_RULE_$*),$(RESETS_$*),$(RESET_CYCLES_$*))

# Testbench
BENCH_FILES = $(call design_files,engine) $(wildcard sim/*.sv) $(call json_list,designs/engine.json,["bench"]["files"])

$(SIM_DIR)/bench.inputs: FORCE
	$(call stamp,$(BENCH_FILES) designs/engine.json,$(VERILATOR_BUILD))

$(SIM_DIR)/verilator/Vhje_tb: $(SIM_DIR)/bench.inputs
	@echo "building the testbench"
	@printf '%s\n' $(BENCH_FILES) > $(SIM_DIR)/bench.f
	@$(VERILATOR_BUILD) --top-module hje_tb -Mdir $(SIM_DIR)/verilator -o Vhje_tb -f $(SIM_DIR)/bench.f \
		> $(SIM_DIR)/verilator.log 2>&1 || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

# Run each listed run from the project root and judge its last line, less the simulator's own report
define run_bench
	@failed=0; number=0; \
	while read -r words; do \
		number=$$((number + 1)); log=$(SIM_DIR)/$(1)_$$number.log; \
		$(2) $$words > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then echo "PASS $$words"; \
		else echo "FAIL $$words (see $$log)"; failed=$$((failed + 1)); fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$(1): $$number runs, $$failed failed"; test $$failed -eq 0
endef

$(SIM_DIR)/runs.txt: designs/engine.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

sim-verilator: $(SIM_DIR)/verilator/Vhje_tb $(SIM_DIR)/runs.txt
	$(call run_bench,verilator,$(SIM_DIR)/verilator/Vhje_tb)

sim-four-state: $(SIM_DIR)/bench.inputs $(SIM_DIR)/runs.txt
	@printf '%s\n' $(BENCH_FILES) > $(SIM_DIR)/bench.f
	$(call run_bench,simulator,$(call sim_run,$(SIM_DIR)/simulator,$(SIM_DIR)/bench.f,hje_tb))

# Sign-off checks that need only the sources
signoff-bench:
	@for level in $(LEVELS); do \
		echo "design and bench checks at the $$level level"; \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/$$level/signoff-bench \
			| tail -n 3 || exit 1; \
	done

# Early constraint check on the placed layout, or on the netlist before there is one
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(firstword $(wildcard $(BUILD)/$*/place.def) $<) --out $(BUILD)/$*/signoff-early

# Placed slack of each level against the pending list, and a bad case that must fail
.PHONY: check-slack check-slack-bad
check-slack:
	@tclsh scripts/check_slack.tcl signoff/pending $(foreach level,$(LEVELS),$(level):$(BUILD)/$(level)/reports/place_wns.rpt)

check-slack-bad:
	@if tclsh scripts/check_slack.tcl tests/cases/slack_bad/pending slice:tests/cases/slack_bad/place_wns.rpt \
		> $(BUILD)/check_slack_bad.log 2>&1; then \
		cat $(BUILD)/check_slack_bad.log; echo "check-slack-bad: the bad case passed"; exit 1; \
	fi
	@grep -q "^FAIL slice: worst placed slack -12.50 ps, not pending" $(BUILD)/check_slack_bad.log \
		|| { cat $(BUILD)/check_slack_bad.log; echo "check-slack-bad: the check did not finish"; exit 1; }
	@cat $(BUILD)/check_slack_bad.log
	@echo "check-slack-bad: the bad case failed as it must"

clean:
	rm -rf $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,synth* stages hints rtl.f equiv)) \
		$(BUILD)/engine/sim
