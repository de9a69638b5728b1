# Coriander-HJE build

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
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

# Revision B0 is the engine's netlist in another outline
TOP_engine_b0 := $(TOP_engine)
BOXES_engine_b0 := $(BOXES_engine)
CONTROL_RULE_engine_b0 := $(CONTROL_RULE_engine)
RESETS_engine_b0 := $(RESETS_engine)
RESET_CYCLES_engine_b0 := $(RESET_CYCLES_engine)

# Partition views, once the layout has written them from the partition's current netlist
view_of = $(BUILD)/$(1)/views/$(TOP_$(1))_slow.lib
ENGINE_BLOCK_LIBS ?= $(foreach level,slice dispatch,\
	$(shell test $(call view_of,$(level)) -nt $(BUILD)/$(level)/synth.v && echo $(call view_of,$(level))))
EXTRA_LIBS_engine := $(ENGINE_BLOCK_LIBS)

# Read a key of a design file
json_list = $(shell python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))$(2)))' $(1))
design_files = $(call json_list,designs/$(1).json,["files"])

.PHONY: all synth $(addprefix synth-,$(LEVELS)) sim-verilator sim-four-state signoff-bench \
	$(addprefix early-,$(LAYOUTS)) $(addprefix equiv-,$(LAYOUTS)) equiv clean FORCE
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

# Equivalence of each level's last netlist with its RTL: the routed netlist, with its scan chains, clock
# trees and repairs. A revision takes the synthesis hints of the level it lays out.
$(foreach level,$(LAYOUTS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/final.v))

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LAYOUTS)): equiv-%: $(BUILD)/$$(call design_of,$$*)/synth.v $$(NETLIST_$$*)
	@echo "equivalence of $(NETLIST_$*) with the RTL of $(TOP_$*)"
	@mkdir -p $(BUILD)/$*
	@printf '%s\n' $(abspath $(call design_files,$(call design_of,$*))) > $(BUILD)/$*/rtl.f
	@$(call equiv_check,$(TOP_$*),$(NETLIST_$*),$(BUILD)/$*/rtl.f,$(BUILD)/$(call design_of,$*)/hints,$(BUILD)/$*/equiv,$(BOXES_$*),$(CONTROL_RULE_$*),$(RESETS_$*),$(RESET_CYCLES_$*))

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

# Gate-level runs take the kit's cell models, the project's macro models and generated models of the
# other threshold voltages
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(wildcard sim/fake*.sv)

# Latest netlist of each level, with those of the partitions under the engine
GATE_NETLIST_slice ?= $(BUILD)/slice/final.v
GATE_NETLIST_dispatch ?= $(BUILD)/dispatch/final.v
GATE_NETLIST_engine ?= $(BUILD)/engine/final.v
GATE_NETLIST_engine_b0 ?= $(BUILD)/engine_b0/final.v
gate_netlists = $(GATE_NETLIST_$(1)) $(if $(filter engine,$(call design_of,$(1))),$(GATE_NETLIST_slice) $(GATE_NETLIST_dispatch))

# Write the file list of a gate-level run: $(call gate_files,FOLDER,NETLISTS,TESTBENCH)
gate_files = mkdir -p $(1) && \
	python3 scripts/cell_models.py --models $(CELL_MODELS) --netlists $(2) --output $(1)/cell_models.v && \
	printf '%s\n' $(CELL_MODELS) $(1)/cell_models.v $(MACRO_MODELS) rtl/hje_pkg.sv $(2) $(3) > $(1)/files.f

# Shift through every chain of a netlist: $(call scan_shift,FOLDER,TOP,NETLISTS,REPORT). The log is
# FOLDER/shift.log, and only a run in which every chain passes succeeds.
scan_shift = $(call gate_files,$(1),$(3),tb/scan_shift_tb.sv) && \
	ports=$$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;$$/\1/p' $(firstword $(3))) && test -n "$$ports" && \
	{ echo "+define+SCAN_TOP=$(2)"; echo "+define+SCAN_PORTS=$$((ports + 1))"; \
	  if grep -q '^ *input test_mode;$$' $(firstword $(3)); then echo "+define+SCAN_TEST_MODE"; fi; } >> $(1)/files.f && \
	start=$$SECONDS && status=0 && \
	{ $(call gate_sim_run,$(1)/cache,$(1)/files.f,scan_shift_tb) +chains=$(4) > $(1)/shift.log 2>&1 || status=$$?; } && \
	grep -E "^(shifting|chain [0-9]+:|shift:)" $(1)/shift.log; \
	echo "shift simulation of $(2): exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS$$" $(1)/shift.log

.PHONY: $(addprefix scan-shift-,$(LAYOUTS)) scan-shift-bad
$(addprefix scan-shift-,$(LAYOUTS)): scan-shift-%: $$(call gate_netlists,$$*) $(BUILD)/%/reports/scan_chains.rpt \
		tb/scan_shift_tb.sv scripts/cell_models.py
	@echo "scan shift through $(call gate_netlists,$*)"
	@$(call scan_shift,$(BUILD)/$*/scan_shift,$(TOP_$*),$(call gate_netlists,$*),$(BUILD)/$*/reports/scan_chains.rpt)

# The bad case breaks the last link of the slice's chain 0, so exactly that chain must fail
SCAN_BAD := $(BUILD)/scan_shift_bad
scan-shift-bad: $(GATE_NETLIST_slice) $(BUILD)/slice/reports/scan_chains.rpt tb/scan_shift_tb.sv scripts/cell_models.py \
		tests/cases/break_chain.py
	@mkdir -p $(SCAN_BAD)
	@python3 tests/cases/break_chain.py $(GATE_NETLIST_slice) $(BUILD)/slice/reports/scan_chains.rpt 0 $(SCAN_BAD)/place.v
	@if $(call scan_shift,$(SCAN_BAD),hje_slice,$(SCAN_BAD)/place.v,$(BUILD)/slice/reports/scan_chains.rpt); then \
		echo "scan-shift-bad: the broken chain passed"; exit 1; \
	fi
	@grep -q "^shift: 5 passed, 1 failed$$" $(SCAN_BAD)/shift.log && grep -Eq "^chain 0: .*, [1-9][0-9]* wrong$$" $(SCAN_BAD)/shift.log \
		|| { echo "scan-shift-bad: the run did not end with chain 0 alone failing"; exit 1; }
	@echo "scan-shift-bad: the broken chain failed as it must"

# Reset of the engine from X, in its RTL and in its latest netlists. Outputs that the pending list names
# (engine_reset_x_NAME) may stay unknown and are reported as open.
RESET_OPEN = $(shell sed -n 's/^engine_reset_x_\([a-z_]*\) .*/\1/p' signoff/pending | paste -sd, -)
RESET_RTL = $(call design_files,engine) $(wildcard sim/*.sv)

# $(call reset_x,FOLDER,RUN,ORDER) leaves FOLDER/ORDER.log and fails on an unknown output that is not
# pending. ORDER is together (both resets released in one cycle) or axil_first (s_axil_aresetn first).
reset_x = start=$$SECONDS && status=0 && \
	{ $(2) +open=$(RESET_OPEN) +release=$(3) > $(1)/$(3).log 2>&1 || status=$$?; } && \
	grep -E "^(holding|releasing|judging|first rising|[a-z_]+: (known|unknown|pending)|reset:|RESET X)" $(1)/$(3).log; \
	echo "reset simulation, release $(3): exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -Eq "^RESET X (PASS|OPEN)$$" $(1)/$(3).log

.PHONY: sim-reset sim-reset-netlist sim-reset-bad
sim-reset:
	@mkdir -p $(BUILD)/engine/reset_rtl
	@printf '%s\n' $(RESET_RTL) tb/reset_x_tb.sv > $(BUILD)/engine/reset_rtl/files.f
	@$(call reset_x,$(BUILD)/engine/reset_rtl,$(call sim_run,$(BUILD)/engine/reset_rtl/cache,$(BUILD)/engine/reset_rtl/files.f,reset_x_tb),together)
	@$(call reset_x,$(BUILD)/engine/reset_rtl,$(call sim_run,$(BUILD)/engine/reset_rtl/cache,$(BUILD)/engine/reset_rtl/files.f,reset_x_tb),axil_first)

# The netlist run takes the netlist of FLAT_LEVEL, the engine or engine_b0, with the partitions'
sim-reset-netlist: $$(call gate_netlists,$$(FLAT_LEVEL)) tb/reset_x_tb.sv scripts/cell_models.py
	@$(call gate_files,$(BUILD)/$(FLAT_LEVEL)/reset_netlist,$(call gate_netlists,$(FLAT_LEVEL)),tb/reset_x_tb.sv)
	@$(call reset_x,$(BUILD)/$(FLAT_LEVEL)/reset_netlist,$(call gate_sim_run,$(BUILD)/$(FLAT_LEVEL)/reset_netlist/cache,$(BUILD)/$(FLAT_LEVEL)/reset_netlist/files.f,reset_x_tb),together)
	@$(call reset_x,$(BUILD)/$(FLAT_LEVEL)/reset_netlist,$(call gate_sim_run,$(BUILD)/$(FLAT_LEVEL)/reset_netlist/cache,$(BUILD)/$(FLAT_LEVEL)/reset_netlist/files.f,reset_x_tb),axil_first)

# The bad case drops the reset of the flop behind s_axil_bvalid, so that output alone must stay unknown
sim-reset-bad: tests/cases/drop_reset.py tb/reset_x_tb.sv
	@mkdir -p $(BUILD)/engine/reset_bad
	@python3 tests/cases/drop_reset.py $(BUILD)/engine/reset_bad $(RESET_RTL) tb/reset_x_tb.sv
	@if $(call reset_x,$(BUILD)/engine/reset_bad,$(call sim_run,$(BUILD)/engine/reset_bad/cache,$(BUILD)/engine/reset_bad/files.f,reset_x_tb),together); then \
		echo "sim-reset-bad: the bad case passed"; exit 1; \
	fi
	@grep -q "^s_axil_bvalid: unknown at cycle" $(BUILD)/engine/reset_bad/together.log && grep -Eq "^reset: [0-9]+ passed, 1 failed$$" $(BUILD)/engine/reset_bad/together.log \
		|| { echo "sim-reset-bad: the run did not end with s_axil_bvalid alone failing"; exit 1; }
	@echo "sim-reset-bad: the bad case failed as it must"

# Whole sign-off: every level to GDS, the sign-off command on each level, recorded in
# runs/signoff.csv, and the project's own scripts on the routed levels. It runs outside CI, and every
# step runs even where one before it failed. The engine is built by a make of its own, since its
# synthesis reads the partitions' timing views only where they stand when make starts.
#
# Schedule, on 15 cores and 47 GB: the build; then the slice's and the dispatch's runs side by side
# with the measurements; then the engine's and revision B0's runs, one after the other, since each
# check of levels reads the partitions' passing runs under build/signoff and each run takes up to
# 34 GB; then the drop on the engine's mesh from those runs' power. Each step's wall time and peak memory go to
# build/signoff/steps.log (the flow guide, section Whole sign-off, gives a measured run).
SIGNOFF_MEASURES := check-floorplan check-scan check-slack check-route equiv scan-shift-slice scan-shift-dispatch \
	scan-shift-engine sim-reset sim-reset-netlist check-gating check-vt flat-inputs flat-timing check-clocks \
	power-activity check-power
# Revision B0's own measurements, with its netlist in the engine's place (FLAT_LEVEL=engine_b0)
SIGNOFF_MEASURES_B0 := scan-shift-engine_b0 sim-reset-netlist check-gating check-vt flat-inputs flat-timing \
	check-clocks power-activity check-power
SIGNOFF_JOBS_slice := -j 4
SIGNOFF_JOBS_dispatch := -j 7
SIGNOFF_JOBS_engine := -j 14
SIGNOFF_JOBS_engine_b0 := -j 14
SIGNOFF_STEPS := $(BUILD)/signoff/steps.log
timed = python3 scripts/timed.py $(SIGNOFF_STEPS) $(1) $(2)
signoff_level = $(call timed,signoff-$(1),'$(SIGNOFF) run signoff/$(1).toml --record $(SIGNOFF_JOBS_$(1)) \
	--out $(BUILD)/signoff/$(1) | tail -n 1')

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_STEPS)
	@$(call timed,build,'$(MAKE) gds-slice gds-dispatch views && $(MAKE) gds-engine gds-engine_b0')
	@failed=""; \
	$(call signoff_level,slice) > $(BUILD)/signoff/slice.verdict 2>&1 & slice=$$!; \
	$(call signoff_level,dispatch) > $(BUILD)/signoff/dispatch.verdict 2>&1 & dispatch=$$!; \
	for target in $(SIGNOFF_MEASURES); do \
		$(call timed,$$target,"$(MAKE) --no-print-directory MEASURE_STAGE=final $$target \
			> $(BUILD)/signoff-$$target.log 2>&1") || failed="$$failed $$target"; \
		echo "$$target: $$(tail -n 1 $(BUILD)/signoff-$$target.log)"; \
	done; \
	for target in $(SIGNOFF_MEASURES_B0); do \
		$(call timed,b0-$$target,"$(MAKE) --no-print-directory MEASURE_STAGE=final FLAT_LEVEL=engine_b0 $$target \
			> $(BUILD)/signoff-b0-$$target.log 2>&1") || failed="$$failed b0-$$target"; \
		echo "b0 $$target: $$(tail -n 1 $(BUILD)/signoff-b0-$$target.log)"; \
	done; \
	wait $$slice || failed="$$failed signoff-slice"; cat $(BUILD)/signoff/slice.verdict; \
	wait $$dispatch || failed="$$failed signoff-dispatch"; cat $(BUILD)/signoff/dispatch.verdict; \
	$(call signoff_level,engine) || failed="$$failed signoff-engine"; \
	$(call signoff_level,engine_b0) || failed="$$failed signoff-engine_b0"; \
	for level in engine engine_b0; do \
		$(call timed,mesh-drop-$$level,"$(MAKE) --no-print-directory MESH_LEVEL=$$level mesh-drop \
			> $(BUILD)/signoff-mesh-drop-$$level.log 2>&1") || failed="$$failed mesh-drop-$$level"; \
		grep -h "^[A-Z]* mesh_drop" $(BUILD)/signoff-mesh-drop-$$level.log; \
	done; \
	cat $(SIGNOFF_STEPS); \
	test -z "$$failed" || { echo "signoff: failed at$$failed"; exit 1; }

# Feed points of the engine's drop analysis at the chip's bump pitch, written from its routed grid and
# committed beside its configuration
.PHONY: bump-sources
bump-sources: $(BUILD)/engine/final.def $(BUILD)/engine_b0/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUILD)/engine/final.def signoff/engine_bumps.toml
	python3 scripts/bump_sources.py $(BUILD)/engine_b0/final.def signoff/engine_b0_bumps.toml

# Drop on the engine's M8 and M9 mesh with each partition's current spread over its outline, from the
# levels' whole sign-off runs. It stands in for the sign-off drop analysis, which draws a hardened
# block's whole current at one node at its centre.
MESH_LEVEL ?= engine
MESH_DROP = python3 scripts/mesh_drop.py --def $(BUILD)/$(MESH_LEVEL)/final.def \
	--block hje_slice 97.2 233.28 $(BUILD)/signoff/slice/report.json \
	--block hje_dispatch 142.56 250.56 $(BUILD)/signoff/dispatch/report.json \
	--report $(BUILD)/signoff/$(MESH_LEVEL)/report.json

.PHONY: mesh-drop mesh-drop-bad
mesh-drop:
	$(MESH_DROP) --bumps signoff/$(MESH_LEVEL)_bumps.toml

# The same mesh fed by one point a net, which must fail
mesh-drop-bad:
	@mkdir -p $(BUILD)/ci
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print("[power]"); \
		[print("sources.%s = [\n%s\n]" % (net, re.search(r"sources\.%s = \[\n(.*?),?\n" % net, text).group(1))) for net in ("VDD", "VSS")]' \
		signoff/engine_bumps.toml > $(BUILD)/ci/bumps_one.toml
	@if $(MESH_DROP) --bumps $(BUILD)/ci/bumps_one.toml > $(BUILD)/ci/mesh_drop_bad.log 2>&1; then \
		cat $(BUILD)/ci/mesh_drop_bad.log; echo "mesh-drop-bad: the bad case passed"; exit 1; \
	fi
	@grep -q "^FAIL mesh_drop_VDD" $(BUILD)/ci/mesh_drop_bad.log && grep -q "^FAIL mesh_drop_VSS" $(BUILD)/ci/mesh_drop_bad.log \
		|| { cat $(BUILD)/ci/mesh_drop_bad.log; echo "mesh-drop-bad: the check did not finish"; exit 1; }
	@grep "^FAIL" $(BUILD)/ci/mesh_drop_bad.log
	@echo "mesh-drop-bad: the bad case failed as it must"

# Sign-off checks that need only the sources
signoff-bench:
	@for level in $(LEVELS); do \
		echo "design and bench checks at the $$level level"; \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/$$level/signoff-bench \
			| tail -n 3 || exit 1; \
	done

# Early constraint check on the placed layout, or on the netlist before there is one
$(addprefix early-,$(LAYOUTS)): early-%: $(BUILD)/$$(call design_of,$$*)/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(firstword $(wildcard $(BUILD)/$*/place.def) $<) --out $(BUILD)/$*/signoff-early

# Placed slack of each level against the pending list, and a bad case that must fail
.PHONY: check-slack check-slack-bad
check-slack:
	@tclsh scripts/check_slack.tcl signoff/pending $(foreach level,$(MEASURE_LEVELS),$(level):$(BUILD)/$(level)/reports/place_wns.rpt)

check-slack-bad:
	@if tclsh scripts/check_slack.tcl tests/cases/slack_bad/pending slice:tests/cases/slack_bad/place_wns.rpt \
		> $(BUILD)/check_slack_bad.log 2>&1; then \
		cat $(BUILD)/check_slack_bad.log; echo "check-slack-bad: the bad case passed"; exit 1; \
	fi
	@grep -q "^FAIL slice: worst placed slack -12.50 ps, not pending" $(BUILD)/check_slack_bad.log \
		|| { cat $(BUILD)/check_slack_bad.log; echo "check-slack-bad: the check did not finish"; exit 1; }
	@cat $(BUILD)/check_slack_bad.log
	@echo "check-slack-bad: the bad case failed as it must"

# Routed slack and router violations of each level against the pending list, and a bad case that
# must fail
.PHONY: check-route check-route-bad
check-route: $$(foreach level,$$(MEASURE_LEVELS),$(BUILD)/$$(level)/final.odb)
	@tclsh scripts/check_route.tcl signoff/pending $(foreach level,$(MEASURE_LEVELS),$(level):$(BUILD)/$(level)/reports)

check-route-bad:
	@if tclsh scripts/check_route.tcl tests/cases/route_bad/pending slice:tests/cases/route_bad \
		> $(BUILD)/check_route_bad.log 2>&1; then \
		cat $(BUILD)/check_route_bad.log; echo "check-route-bad: the bad case passed"; exit 1; \
	fi
	@grep -q "^FAIL slice: routed setup slack at slow -41.20 ps, not pending" $(BUILD)/check_route_bad.log \
		&& grep -q "^FAIL slice: 7 router violations, not pending" $(BUILD)/check_route_bad.log \
		|| { cat $(BUILD)/check_route_bad.log; echo "check-route-bad: the check did not finish"; exit 1; }
	@cat $(BUILD)/check_route_bad.log
	@echo "check-route-bad: the bad case failed as it must"

clean:
	rm -rf $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,synth* stages hints rtl.f equiv)) \
		$(BUILD)/engine/sim
