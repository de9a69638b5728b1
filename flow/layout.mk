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

LAYOUT_FLOORPLAN_STAGES := 1_floorplan 2_macros 3_taps 4_pins 5_power 6_scan

# Run one stage script of a level: $(call layout_run,LEVEL,SCRIPT,LOG,EXTRA_ENV)
layout_run = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) BUILD_ROOT=build BUILD_DIR=build/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc $(4) \
	$(PNR) -exit -no_splash flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

LAYOUT_COMMON := flow/common.tcl flow/layout.mk

.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_FLOORPLAN_STAGES) 7_global place,\
	build/$(level)/$(stage).odb build/$(level)/$(stage).def))

# Stage chain of every level
build/%/1_floorplan.odb: build/%/synth.v constraints/%.sdc flow/floorplan.tcl flow/%.tcl $(LAYOUT_COMMON)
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

build/%/place.odb: build/%/7_global.odb flow/detail_place.tcl
	@echo "Layout: $* detailed placement"
	@$(call layout_run,$*,detail_place,place)
	@cat build/$*/reports/place_summary.rpt

build/%/place.def: build/%/place.odb
	@test -f $@

# Level-specific inputs
build/slice/2_macros.odb: flow/slice_macros.tcl
build/engine/1_floorplan.odb: flow/engine_plan.tcl \
	build/slice/views/hje_slice.lef build/slice/views/hje_slice_slow.lib \
	build/dispatch/views/hje_dispatch.lef build/dispatch/views/hje_dispatch_slow.lib
build/engine/2_macros.odb: flow/engine_macros.tcl flow/engine_plan.tcl
build/slice/5_power.odb build/dispatch/5_power.odb: flow/pdn_partition.tcl
build/engine/5_power.odb: flow/pdn_engine.tcl

# Partition views, one corner a session, without the drive of the slow library
build/%/views/view.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

define layout_views
build/$(1)/views/$(LAYOUT_CELL_$(1))_slow.lib build/$(1)/views/$(LAYOUT_CELL_$(1)).lef &: \
		build/$(1)/place.odb build/$(1)/views/view.sdc flow/views.tcl
	@echo "Layout: $(1) views, slow corner"
	@$$(call layout_run,$(1),views,views_slow,VIEW_CORNER=slow)

build/$(1)/views/$(LAYOUT_CELL_$(1))_fast.lib: build/$(1)/place.odb build/$(1)/views/view.sdc flow/views.tcl
	@echo "Layout: $(1) views, fast corner"
	@$$(call layout_run,$(1),views,views_fast,VIEW_CORNER=fast)
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_views,$(level))))

# Pictures of a placed level
build/%/place.png: build/%/place.def flow/picture.tcl
	@echo "Layout: $* picture"
	@LEVEL=$* BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
		|| { tail -n 20 build/$*/logs/picture.log; exit 1; }

# Targets
.PHONY: place views $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS))
$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): build/$(level)/6_scan.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): build/$(level)/place.png))
place: $(addprefix place-,$(LAYOUT_LEVELS))
views: $(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(LAYOUT_CELL_$(level)).lef \
	build/$(level)/views/$(LAYOUT_CELL_$(level))_fast.lib)

# Floorplan check of every placed level, and of a bad case that must fail
.PHONY: check-floorplan check-floorplan-bad
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	BUILD_ROOT=build $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/place.def)
	@failed=""; \
	for level in $(LAYOUT_LEVELS); do \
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
