# Layout flow

LAYOUT_LEVELS := slice dispatch engine
LAYOUT_PARTITIONS := slice dispatch
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PICTURE_WIDTH ?= 1600
THREADS ?= 8

LAYOUT_CELL_slice := hje_slice
LAYOUT_CELL_dispatch := hje_dispatch
LAYOUT_CELL_engine := hje_engine

# Revision B0 lays out the engine's netlist, with its constraints and partitions, in a narrower outline
LAYOUT_REVISIONS := engine_b0
LAYOUT_CELL_engine_b0 := hje_engine
DESIGN_engine_b0 := engine
design_of = $(or $(DESIGN_$(1)),$(1))
LAYOUTS := $(LAYOUT_LEVELS) $(LAYOUT_REVISIONS)
ENGINE_LAYOUTS := engine engine_b0

LAYOUT_FLOORPLAN_STAGES := 1_floorplan 2_macros 3_taps 4_pins 5_power 6_scan

# Run one stage script of a level: $(call layout_run,LEVEL,SCRIPT,LOG,EXTRA_ENV[,PROGRAM]), in the
# place-and-route program unless another is named
layout_run = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) BUILD_ROOT=build BUILD_DIR=build/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SDC_FILE=constraints/$(call design_of,$(1)).sdc $(4) \
	$(or $(5),$(PNR)) -exit -no_splash flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

LAYOUT_COMMON := flow/common.tcl flow/layout.mk

.SECONDARY: $(foreach level,$(LAYOUTS),$(foreach stage,$(LAYOUT_FLOORPLAN_STAGES) 7_global 8_stitch place,\
	build/$(level)/$(stage).odb build/$(level)/$(stage).def))

# Stage chain of every level. A revision takes the netlist and constraints of the level it lays out.
.SECONDEXPANSION:
build/%/1_floorplan.odb: build/$$(call design_of,$$*)/synth.v constraints/$$(call design_of,$$*).sdc flow/floorplan.tcl \
		flow/%.tcl $(LAYOUT_COMMON)
	@echo "Layout: $* floorplan"
	@$(call layout_run,$*,floorplan,1_floorplan)

build/%/2_macros.odb: build/%/1_floorplan.odb flow/macros.tcl
	@echo "Layout: $* macro placement"
	@$(call layout_run,$*,macros,2_macros)

build/%/3_taps.odb: build/%/2_macros.odb flow/taps.tcl
	@echo "Layout: $* taps"
	@$(call layout_run,$*,taps,3_taps)

build/%/4_pins.odb: build/%/3_taps.odb flow/pins.tcl
	@echo "Layout: $* pin placement"
	@$(call layout_run,$*,pins,4_pins)

build/%/5_power.odb: build/%/4_pins.odb flow/power.tcl
	@echo "Layout: $* power grid"
	@$(call layout_run,$*,power,5_power)

build/%/6_scan.odb: build/%/5_power.odb flow/scan_swap.tcl
	@echo "Layout: $* scan flop swap"
	@$(call layout_run,$*,scan_swap,6_scan)

build/%/7_global.odb: build/%/6_scan.odb flow/global_place.tcl
	@echo "Layout: $* global placement"
	@$(call layout_run,$*,global_place,7_global)

build/%/8_stitch.odb: build/%/7_global.odb flow/scan_stitch.tcl rtl/hje_pkg.sv
	@echo "Layout: $* scan chains"
	@$(call layout_run,$*,scan_stitch,8_stitch)
	@grep -h "^Scan: .*\(flops on\|scan_en tree\)" build/$*/logs/8_stitch.log

build/%/place.odb: build/%/8_stitch.odb flow/detail_place.tcl
	@echo "Layout: $* detailed placement"
	@$(call layout_run,$*,detail_place,place)
	@cat build/$*/reports/place_summary.rpt

build/%/place.def build/%/place.v: build/%/place.odb
	@test -f $@

build/%/4_pins.def: build/%/4_pins.odb
	@test -f $@

build/%/reports/scan_chains.rpt: build/%/8_stitch.odb
	@test -f $@

# Level-specific inputs
build/slice/2_macros.odb: flow/slice_macros.tcl
$(ENGINE_LAYOUTS:%=build/%/1_floorplan.odb): flow/engine_plan.tcl \
	build/slice/views/hje_slice.lef build/slice/views/hje_slice_slow.lib \
	build/dispatch/views/hje_dispatch.lef build/dispatch/views/hje_dispatch_slow.lib
$(ENGINE_LAYOUTS:%=build/%/2_macros.odb): flow/engine_macros.tcl flow/engine_plan.tcl
build/slice/5_power.odb build/dispatch/5_power.odb: flow/pdn_partition.tcl
$(ENGINE_LAYOUTS:%=build/%/5_power.odb): flow/pdn_engine.tcl
$(ENGINE_LAYOUTS:%=build/%/8_stitch.odb): build/slice/8_stitch.odb build/dispatch/8_stitch.odb
build/engine_b0/1_floorplan.odb: flow/engine.tcl

# B0's pins stand where the engine's pin stage put them, the east ones on the new east edge
build/engine_b0/4_pins.odb: build/engine_b0/3_taps.odb flow/pins_b0.tcl build/engine/4_pins.def
	@echo "Layout: engine_b0 pin placement from build/engine/4_pins.def"
	@$(call layout_run,engine_b0,pins_b0,4_pins,PIN_DEF=build/engine/4_pins.def)
	@grep -h "^Pin placement:" build/engine_b0/logs/4_pins.log

# Partition views, one corner a session, without the drive of the slow library
build/%/views/view.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

define layout_views
build/$(1)/views/$(LAYOUT_CELL_$(1))_slow.lib build/$(1)/views/$(LAYOUT_CELL_$(1)).lef &: \
		build/$(1)/final.odb build/$(1)/views/view.sdc flow/views.tcl
	@echo "Layout: $(1) views, slow corner"
	@$$(call layout_run,$(1),views,views_slow,VIEW_CORNER=slow)

build/$(1)/views/$(LAYOUT_CELL_$(1))_fast.lib: build/$(1)/final.odb build/$(1)/views/view.sdc flow/views.tcl
	@echo "Layout: $(1) views, fast corner"
	@$$(call layout_run,$(1),views,views_fast,VIEW_CORNER=fast)

build/$(1)/views/$(LAYOUT_CELL_$(1))_typical.lib: build/$(1)/final.odb build/$(1)/views/view.sdc flow/views.tcl
	@echo "Layout: $(1) views, typical corner"
	@$$(call layout_run,$(1),views,views_typical,VIEW_CORNER=typical)
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_views,$(level))))

# Pictures of a placed level
build/%/place.png: build/%/place.def flow/picture.tcl
	@echo "Layout: $* picture"
	@LEVEL=$* BUILD_ROOT=build FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
		|| { tail -n 20 build/$*/logs/picture.log; exit 1; }

# Targets
.PHONY: place views $(addprefix floorplan-,$(LAYOUTS)) $(addprefix place-,$(LAYOUTS))
$(foreach level,$(LAYOUTS),$(eval floorplan-$(level): build/$(level)/6_scan.odb))
$(foreach level,$(LAYOUTS),$(eval place-$(level): build/$(level)/place.png))
place: $(addprefix place-,$(LAYOUT_LEVELS))
views: $(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(LAYOUT_CELL_$(level)).lef \
	build/$(level)/views/$(LAYOUT_CELL_$(level))_fast.lib build/$(level)/views/$(LAYOUT_CELL_$(level))_typical.lib)

# Floorplan check of every placed level, and of a bad case that must fail
.PHONY: check-floorplan check-floorplan-bad
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	BUILD_ROOT=build $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan: $$(foreach level,$$(MEASURE_LEVELS),build/$$(level)/place.def)
	@failed=""; \
	for level in $(MEASURE_LEVELS); do \
		CHECK_REPORT=build/$$level/reports/utilization_place.rpt RUN_COMMIT="$(RUN_COMMIT)" \
			$(call check_floorplan,$$level,build/$$level/place.def,flow/$$level.tcl) \
			> build/$$level/logs/check_floorplan.log 2>&1 || failed="$$failed $$level"; \
		grep -E "^(Checking|Die|PASS|FAIL|INFO|  |Floorplan check)" build/$$level/logs/check_floorplan.log; \
	done; \
	test -z "$$failed" || { echo "check-floorplan: failed at$$failed"; exit 1; }

# A crash also exits non-zero, so only the check's own verdict counts as the expected failure.
check-floorplan-bad:
	@mkdir -p build/slice/logs
	@if $(call check_floorplan,slice,tests/cases/bad_slice.def,tests/cases/bad_slice.tcl) \
		> build/slice/logs/check_floorplan_bad.log 2>&1; then \
		cat build/slice/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL|  )" build/slice/logs/check_floorplan_bad.log
	@grep -q "^Floorplan check of slice: [0-9]* failed" build/slice/logs/check_floorplan_bad.log \
		|| { echo "check-floorplan-bad: the check did not finish"; exit 1; }
	@grep -q "^FAIL utilization:" build/slice/logs/check_floorplan_bad.log \
		|| { echo "check-floorplan-bad: the utilization passed"; exit 1; }
	@echo "check-floorplan-bad: the bad case failed as it must"

# Scan chain check of every placed level, and of a bad case that must fail
.PHONY: check-scan check-scan-bad
check_scan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_REPORT=$(3) CHECK_SETTINGS=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	BUILD_ROOT=build $(OPENROAD) -exit -no_splash -no_init scripts/check_scan.tcl

check-scan: $$(foreach level,$$(MEASURE_LEVELS),build/$$(level)/place.def)
	@failed=""; \
	for level in $(MEASURE_LEVELS); do \
		$(call check_scan,$$level,build/$$level/place.def,build/$$level/reports/scan_chains.rpt,flow/$$level.tcl) \
			> build/$$level/logs/check_scan.log 2>&1 || failed="$$failed $$level"; \
		grep -E "^(Checking|Declared|PASS|FAIL|  |Scan check)" build/$$level/logs/check_scan.log; \
	done; \
	test -z "$$failed" || { echo "check-scan: failed at$$failed"; exit 1; }

# Every rule must fail on the bad case, and the check must reach its verdict
SCAN_BAD_RULES := chain_count chain_ports chain_length one_chain synchronizers scan_enable report

check-scan-bad: tests/cases/bad_scan.py tests/cases/bad_scan.tcl
	@mkdir -p build/scan_bad
	@python3 tests/cases/bad_scan.py build/scan_bad
	@if $(call check_scan,slice,build/scan_bad/bad_scan.def,build/scan_bad/scan_chains.rpt,tests/cases/bad_scan.tcl) \
		> build/scan_bad/check_scan.log 2>&1; then \
		cat build/scan_bad/check_scan.log; echo "check-scan-bad: the bad case passed"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL|  )" build/scan_bad/check_scan.log
	@grep -q "^Scan check of slice: [0-9]* failed" build/scan_bad/check_scan.log \
		|| { echo "check-scan-bad: the check did not finish"; exit 1; }
	@for rule in $(SCAN_BAD_RULES); do \
		grep -q "^FAIL $$rule:" build/scan_bad/check_scan.log || { echo "check-scan-bad: $$rule did not fail"; exit 1; }; \
	done
	@echo "check-scan-bad: the bad case failed on every rule, as it must"

# Clock tree, routing and hand-off

# Run a stage like layout_run, and end its log with its wall time and peak memory
layout_stage = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) BUILD_ROOT=build BUILD_DIR=build/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SDC_FILE=constraints/$(call design_of,$(1)).sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	EXTRACTOR=$(OPENROAD) $(4) \
	/usr/bin/time -f "Stage $(3): %e s wall, %M kB peak" \
	$(PNR) -exit -no_splash flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }; \
	tail -n 1 build/$(1)/logs/$(3).log

.SECONDARY: $(foreach level,$(LAYOUTS),$(foreach stage,cts global_route route eco eco_hold final,build/$(level)/$(stage).odb) build/$(level)/hold/eco.done \
	$(addprefix build/$(level)/,final.def final.v final_slow.spef final_typical.spef final_fast.spef))

LAYOUT_HOOKS ?= tools/layout_hooks.tcl

build/%/cts.odb: build/%/place.odb flow/cts.tcl $(LAYOUT_HOOKS)
	@echo "Layout: $* clock tree and timing repair"
	@$(call layout_stage,$*,cts,cts)
	@cat build/$*/reports/cts_slack.rpt

build/%/global_route.odb: build/%/cts.odb flow/global_route.tcl
	@echo "Layout: $* global route"
	@$(call layout_stage,$*,global_route,global_route)
	@grep -h "overflow" build/$*/logs/global_route.log | tail -n 3 || true
	@cat build/$*/reports/global_route_slack.rpt

# Map of routing demand, with the edges that overflow in red
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
build/%/congestion.png: build/%/global_route.odb flow/congestion_map.py
	@$(LAYOUT_PYTHON) flow/congestion_map.py --guides build/$*/global_route.guide \
		--report build/$*/reports/congestion.rpt --def build/$*/global_route.def --out $@

build/%/route.odb: build/%/global_route.odb flow/detail_route.tcl
	@echo "Layout: $* detailed route"
	@$(call layout_stage,$*,detail_route,route)
	@cat build/$*/reports/route_drc_count.rpt

# Setup and hold repair on the routed database, where a level asks for it
build/%/eco.odb: build/%/route.odb flow/eco.tcl flow/extract.tcl
	@echo "Layout: $* routed setup and hold repair"
	@$(call layout_stage,$*,eco,eco)
	@grep -h "^Routed repair:" build/$*/logs/eco.log

# Hold at one corner and one mode in each session, as the sign-off timing times it, at the corners
# where hold binds, and padding of the ends that come out short
HOLD_CORNERS := fast typical
HOLD_MODES := func shift capture
build/%/hold/eco.done: build/%/eco.odb flow/hold_ends.tcl
	@echo "Layout: $* hold ends at each corner and mode"
	@rm -rf build/$*/hold && mkdir -p build/$*/hold
	@pids=""; for corner in $(HOLD_CORNERS); do for mode in $(HOLD_MODES); do \
		( $(call layout_run,$*,hold_ends,hold_ends_$${corner}_$$mode,HOLD_CORNER=$$corner HJE_MODE=$$mode \
			HOLD_STAGE=eco THREADS=2,$(OPENROAD)) ) & pids="$$pids $$!"; done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	@grep -h "^Hold ends:" build/$*/logs/hold_ends_*.log
	@touch $@

# The same sessions on the final database, as a report of what the padding left
build/%/hold/final.done: build/%/final.odb flow/hold_ends.tcl
	@echo "Layout: $* hold ends of the final database at each corner and mode"
	@mkdir -p build/$*/hold && rm -f build/$*/hold/final_*.tsv
	@pids=""; for corner in $(HOLD_CORNERS); do for mode in $(HOLD_MODES); do \
		( $(call layout_run,$*,hold_ends,hold_final_$${corner}_$$mode,HOLD_CORNER=$$corner HJE_MODE=$$mode \
			HOLD_STAGE=final THREADS=2,$(OPENROAD)) ) & pids="$$pids $$!"; done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	@grep -h "^Hold ends:" build/$*/logs/hold_final_*.log
	@touch $@

.PHONY: $(addprefix hold-final-,$(ENGINE_LAYOUTS))
$(foreach level,$(ENGINE_LAYOUTS),$(eval hold-final-$(level): build/$(level)/hold/final.done))

build/%/eco_hold.odb: build/%/eco.odb build/%/hold/eco.done flow/hold_eco.tcl flow/extract.tcl
	@echo "Layout: $* hold padding at the short ends"
	@$(call layout_stage,$*,hold_eco,eco_hold,HOLD_CORNERS="$(HOLD_CORNERS)")
	@grep -h "^Hold padding: [0-9a-z]* \(buffers\|ends\|nets\)\|^Hold padding: worst" build/$*/logs/eco_hold.log

FINISH_ENV_engine := FINISH_FROM=eco_hold
FINISH_ENV_engine_b0 := FINISH_FROM=eco_hold
build/engine/final.odb: build/engine/eco_hold.odb
build/engine_b0/final.odb: build/engine_b0/eco_hold.odb

build/%/final.odb: build/%/route.odb flow/finish.tcl flow/extract.tcl
	@echo "Layout: $* fill, final database and parasitics"
	@$(call layout_stage,$*,finish,final,$(FINISH_ENV_$*))
	@cat build/$*/reports/final_slack.rpt

build/%/final.def build/%/final.v build/%/final_slow.spef build/%/final_typical.spef build/%/final_fast.spef: build/%/final.odb
	@test -f $@

# GDS of a routed level, with the partitions' own GDS at the engine
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fake memories ship no GDS, so their cells stay empty.
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
GDS_BLOCKS_engine := $(foreach level,$(LAYOUT_PARTITIONS),--block $(LAYOUT_CELL_$(level)) build/$(level)/final.gds)
GDS_BLOCK_LEFS_engine := $(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(LAYOUT_CELL_$(level)).lef)
GDS_BLOCKS_engine_b0 := $(GDS_BLOCKS_engine)
GDS_BLOCK_LEFS_engine_b0 := $(GDS_BLOCK_LEFS_engine)

build/%/final.gds: build/%/final.def flow/gds.py
	@echo "Layout: $* GDS merge"
	@$(LAYOUT_PYTHON) flow/gds.py --def $< --top $(LAYOUT_CELL_$*) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) $(GDS_BLOCK_LEFS_$*) --gds $(GDS_CELLS) \
		$(GDS_BLOCKS_$*) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > build/$*/logs/gds.log 2>&1 \
		|| { tail -n 20 build/$*/logs/gds.log; exit 1; }
	@tail -n 1 build/$*/logs/gds.log
$(ENGINE_LAYOUTS:%=build/%/final.gds): $(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/final.gds)

# Picture of a routed level
build/%/final.png: build/%/final.def flow/picture.tcl
	@echo "Layout: $* routed picture"
	@LEVEL=$* BUILD_ROOT=build FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash flow/picture.tcl > build/$*/logs/final_picture.log 2>&1 \
		|| { tail -n 20 build/$*/logs/final_picture.log; exit 1; }

# Targets
.PHONY: $(foreach stage,cts global-route route gds,$(addprefix $(stage)-,$(LAYOUTS)))
$(foreach level,$(LAYOUTS),$(eval cts-$(level): build/$(level)/cts.odb))
$(foreach level,$(LAYOUTS),$(eval global-route-$(level): build/$(level)/congestion.png))
$(foreach level,$(LAYOUTS),$(eval route-$(level): build/$(level)/final.odb))
$(foreach level,$(LAYOUTS),$(eval gds-$(level): build/$(level)/final.gds build/$(level)/final.png))

# GDS merge of a bad case, whose R cell has no GDS among the cells given, which must fail
.PHONY: check-gds-bad
check-gds-bad:
	@mkdir -p build/ci
	@if $(LAYOUT_PYTHON) flow/gds.py --def tests/cases/gds_bad.def --top gds_bad \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--out build/ci/gds_bad.gds > build/ci/gds_bad.log 2>&1; then \
		cat build/ci/gds_bad.log; echo "check-gds-bad: the bad case passed"; exit 1; \
	fi
	@grep -q "^GDS merge: INVx1_ASAP7_75t_R has no GDS" build/ci/gds_bad.log \
		|| { cat build/ci/gds_bad.log; echo "check-gds-bad: the merge did not find the missing cell"; exit 1; }
	@grep "^GDS merge: .* \(has no GDS\|stays empty\)" build/ci/gds_bad.log
	@echo "check-gds-bad: the bad case failed as it must"

# Pins of revision B0 against A0 from both routed layouts, and a bad case in which one north pin of
# B0 stands a track east of its A0 place, so that the comparison must fail on that pin alone
.PHONY: pins-b0 pins-b0-bad
pins-b0: build/engine/final.def build/engine_b0/final.def scripts/compare_pins.py
	@python3 scripts/compare_pins.py build/engine/final.def build/engine_b0/final.def --run "$(RUN_COMMIT)" \
		--out doc/pins_b0.rst

PINS_BAD := build/pins_bad
pins-b0-bad: build/engine/final.def build/engine_b0/final.def scripts/compare_pins.py tests/cases/move_pin.py
	@mkdir -p $(PINS_BAD)
	@python3 tests/cases/move_pin.py build/engine_b0/final.def 'm_axis_tdata[0]' 0.048 $(PINS_BAD)/final.def
	@status=0; \
	python3 scripts/compare_pins.py build/engine/final.def $(PINS_BAD)/final.def --run "$(RUN_COMMIT)" \
		--target pins-b0-bad --out $(PINS_BAD)/pins_b0.rst > $(PINS_BAD)/compare.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|pins:)" $(PINS_BAD)/compare.log; \
	test $$status -eq 1 || { tail -n 5 $(PINS_BAD)/compare.log; echo "pins-b0-bad: the comparison exited with $$status, not 1"; exit 1; }
	@grep -q "^FAIL m_axis_tdata\[0\]: x " $(PINS_BAD)/compare.log && grep -Eq "^pins: [0-9]+ kept, 1 broken$$" $(PINS_BAD)/compare.log \
		|| { echo "pins-b0-bad: the comparison did not fail on m_axis_tdata[0] alone"; exit 1; }
	@echo "pins-b0-bad: the moved pin failed as it must"

# The README's picture: the routed engine, scaled down
.PHONY: readme-picture
readme-picture: $(foreach level,$(LAYOUT_LEVELS) $(LAYOUT_REVISIONS),build/$(level)/final.png)
	@for level in $(LAYOUT_LEVELS) $(LAYOUT_REVISIONS); do \
		convert build/$$level/final.png -resize 260x doc/layout_$$level.png; \
		echo "wrote doc/layout_$$level.png from build/$$level/final.png"; \
	done
