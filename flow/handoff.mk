# Hand-off views

HANDOFF_LEVELS ?= slice dispatch engine
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast
HANDOFF_DIR := build/handoff

# Cell and constraints of each level, which default to the level's own
HANDOFF_CELL_engine_b0 ?= hje_engine
HANDOFF_SDC_engine_b0 ?= constraints/engine.sdc
handoff_cell = $(or $(HANDOFF_CELL_$(1)),$(LAYOUT_CELL_$(1)))
handoff_sdc = $(or $(HANDOFF_SDC_$(1)),constraints/$(1).sdc)

# Case analysis that each mode's constraints must set, where the level has the port
HANDOFF_CASE_func := scan_en=0,test_mode=0
HANDOFF_CASE_shift := scan_en=1,test_mode=1
HANDOFF_CASE_capture := scan_en=0,test_mode=1

# Timing views of the partitions at one corner, which a level above them reads
handoff_blocks = $(if $(filter $(1),$(LAYOUT_PARTITIONS)),,\
	$(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(LAYOUT_CELL_$(level))_$(2).lib))

# Copy a routed file into the hand-off folder, and fail on an empty one
handoff_copy = @mkdir -p $(@D) && echo "Hand-off: $@" && cp $< $@.new && test -s $@.new && mv $@.new $@ \
	|| { rm -f $@.new; echo "Hand-off: $< is missing or empty"; exit 1; }

# Compare the figures of two timing sessions, past their first line, which names the session
# $(call handoff_compare,PROJECT,ALONE,DIFFERENCES)
handoff_compare = diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) > $(3) \
	|| { head -n 20 $(3); echo "Hand-off: $(2) differs from $(1)"; false; }

# Time a level's routed netlist at one corner: $(call handoff_timing,LEVEL,NAME,CORNER,SETTINGS)
handoff_timing = $(call layout_run,$(1),handoff_sdc,handoff_$(2)_$(3),HANDOFF_CORNER=$(3) \
	HANDOFF_SUMMARY=build/$(1)/handoff/$(2)_$(3).txt $(4)) && grep -h "^Hand-off: .* corner" build/$(1)/logs/handoff_$(2)_$(3).log

# Write a mode's constraints from the routed netlist, read them back alone, and require the same
# figures. The project's constraints pick the reference register of the port delays at each corner,
# and the file keeps the slow corner's, so the fast corner's figures are printed but not compared.
# $(call handoff_constraints,LEVEL,SDC)
define handoff_constraints
	@echo "Hand-off: $(1) $* constraints"
	@mkdir -p $(@D) build/$(1)/handoff
	@rm -f build/$(1)/handoff/$*.sdc
	@$(call handoff_timing,$(1),$*_project,slow,HJE_MODE=$* HANDOFF_PROJECT_SDC=$(2) HANDOFF_OUT=build/$(1)/handoff/$*.sdc)
	@$(call handoff_timing,$(1),$*_alone,slow,HANDOFF_SDC=build/$(1)/handoff/$*.sdc)
	@$(call handoff_compare,build/$(1)/handoff/$*_project_slow.txt,build/$(1)/handoff/$*_alone_slow.txt,build/$(1)/handoff/$*_slow.diff)
	@$(call handoff_timing,$(1),$*_project,fast,HJE_MODE=$* HANDOFF_PROJECT_SDC=$(2)) | sed 's/$$/, not compared/'
	@$(call handoff_timing,$(1),$*_alone,fast,HANDOFF_SDC=build/$(1)/handoff/$*.sdc) | sed 's/$$/, not compared/'
	@cp build/$(1)/handoff/$*.sdc $@
endef

# Views of a level above the partitions, written as the flow writes the partitions' own
define handoff_top_views
build/$(1)/views/view.sdc: $(call handoff_sdc,$(1))
	@mkdir -p $$(@D)
	@grep -v set_driving_cell $$< > $$@

build/$(1)/views/$(2)_slow.lib build/$(1)/views/$(2).lef &: build/$(1)/final.odb build/$(1)/views/view.sdc \
		flow/views.tcl $(call handoff_blocks,$(1),slow)
	@echo "Layout: $(1) views, slow corner"
	@$$(call layout_run,$(1),views,views_slow,VIEW_CORNER=slow)

$(foreach corner,typical fast,build/$(1)/views/$(2)_$(corner).lib): build/$(1)/views/$(2)_%.lib: \
		build/$(1)/final.odb build/$(1)/views/view.sdc flow/views.tcl $(call handoff_blocks,$(1),%)
	@echo "Layout: $(1) views, $$* corner"
	@$$(call layout_run,$(1),views,views_$$*,VIEW_CORNER=$$*)
endef

# Hand-off files of a level, and their check
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2).gds: build/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(2).lef: build/$(1)/views/$(2).lef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(2).v: build/$(1)/final.v
	$$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(2)_%.lib: \
		build/$(1)/views/$(2)_%.lib
	$$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(2)_%.spef: \
		build/$(1)/final_%.spef
	$$(handoff_copy)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(2)_%.sdc: \
		build/$(1)/final.v build/$(1)/final_slow.spef build/$(1)/final_fast.spef $(3) flow/handoff_sdc.tcl flow/handoff.mk \
		$(call handoff_blocks,$(1),slow) $(call handoff_blocks,$(1),fast)
	$$(call handoff_constraints,$(1),$(3))

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(2),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

build/$(1)/handoff/check.log: $$(HANDOFF_FILES_$(1)) flow/handoff_check.py flow/handoff.mk
	@echo "Hand-off: checking the views of $(1)"
	@$(LAYOUT_PYTHON) flow/handoff_check.py --cell $(2) --netlist $(HANDOFF_DIR)/$(1)/$(2).v \
		--gds $(HANDOFF_DIR)/$(1)/$(2).gds --allow-empty '$(GDS_ALLOW_EMPTY)' --lef $(HANDOFF_DIR)/$(1)/$(2).lef \
		$(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib \
			--spef $(corner)=$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef) \
		--project-sdc $(3) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc \
			--case $(mode):$(HANDOFF_CASE_$(mode))) > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@cat $$@.new && mv $$@.new $$@

.PHONY: handoff-$(1)
handoff-$(1): build/$(1)/handoff/check.log
endef

$(foreach level,$(filter-out $(LAYOUT_PARTITIONS),$(HANDOFF_LEVELS)),\
	$(eval $(call handoff_top_views,$(level),$(call handoff_cell,$(level)))))
$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_level,$(level),$(call handoff_cell,$(level)),$(call handoff_sdc,$(level)))))

# Every level, and the list of files
.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt

$(HANDOFF_DIR)/README.txt: $(foreach level,$(HANDOFF_LEVELS),build/$(level)/handoff/check.log) flow/handoff_readme.py
	@python3 flow/handoff_readme.py --folder $(HANDOFF_DIR) --commit "$(RUN_COMMIT)" \
		$(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(call handoff_cell,$(level))) --out $@
	@echo "Hand-off: wrote $@"

# Bad cases of the slice's views and constraints, each of which must fail. The views are a missing
# GDS, an empty LEF and SPEF, a Liberty file cut short and the slow model given as the fast one. The
# constraints source a file, hold scan_en low in shift mode, lack a port's input delays, or lack the
# setup uncertainty, which must change the slack.
HANDOFF_BAD := build/handoff_bad
HANDOFF_GOOD = $(HANDOFF_DIR)/slice/hje_slice
HANDOFF_BAD_ITEMS := gds lef "lib slow" "corner order" "spef typical" "sdc func" "sdc shift" "sdc capture"

.PHONY: check-handoff-bad
check-handoff-bad: build/slice/handoff/check.log flow/handoff_check.py flow/handoff_sdc.tcl
	@echo "Hand-off: bad views of the slice"
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@: > $(HANDOFF_BAD)/empty.lef && : > $(HANDOFF_BAD)/empty.spef
	@head -n 8000 $(HANDOFF_GOOD)_slow.lib > $(HANDOFF_BAD)/short.lib
	@{ echo "source constraints/slice.sdc"; cat $(HANDOFF_GOOD)_func.sdc; } > $(HANDOFF_BAD)/func.sdc
	@sed "s/^set_case_analysis 1 /set_case_analysis 0 /" $(HANDOFF_GOOD)_shift.sdc > $(HANDOFF_BAD)/shift.sdc
	@grep -v "^set_input_delay .*get_ports {in_valid\[0\]}" $(HANDOFF_GOOD)_capture.sdc > $(HANDOFF_BAD)/capture.sdc
	@if $(LAYOUT_PYTHON) flow/handoff_check.py --cell hje_slice --netlist $(HANDOFF_GOOD).v \
		--gds $(HANDOFF_BAD)/missing.gds --lef $(HANDOFF_BAD)/empty.lef --lib slow=$(HANDOFF_BAD)/short.lib \
		--lib typical=$(HANDOFF_GOOD)_typical.lib --lib fast=$(HANDOFF_GOOD)_slow.lib \
		--spef slow=$(HANDOFF_GOOD)_slow.spef --spef typical=$(HANDOFF_BAD)/empty.spef --project-sdc constraints/slice.sdc \
		$(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_BAD)/$(mode).sdc --case $(mode):$(HANDOFF_CASE_$(mode))) \
		> $(HANDOFF_BAD)/check.log 2>&1; then \
		cat $(HANDOFF_BAD)/check.log; echo "check-handoff-bad: the bad views passed"; exit 1; \
	fi
	@cat $(HANDOFF_BAD)/check.log
	@grep -q "^Hand-off check of hje_slice: [0-9]* items, 8 failed$$" $(HANDOFF_BAD)/check.log \
		|| { echo "check-handoff-bad: the check did not end with eight failures"; exit 1; }
	@for item in $(HANDOFF_BAD_ITEMS); do \
		grep -q "^FAIL $$item:" $(HANDOFF_BAD)/check.log || { echo "check-handoff-bad: $$item did not fail"; exit 1; }; \
	done
	@echo "Hand-off: slice constraints without the setup uncertainty"
	@grep -v "^set_clock_uncertainty -setup" $(HANDOFF_GOOD)_func.sdc > $(HANDOFF_BAD)/uncertainty.sdc
	@$(call layout_run,slice,handoff_sdc,handoff_bad,HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_BAD)/uncertainty.sdc \
		HANDOFF_SUMMARY=$(HANDOFF_BAD)/uncertainty.txt)
	@grep -h "^Hand-off: .* corner" build/slice/logs/handoff_func_project_slow.log build/slice/logs/handoff_bad.log
	@if $(call handoff_compare,build/slice/handoff/func_project_slow.txt,$(HANDOFF_BAD)/uncertainty.txt,$(HANDOFF_BAD)/uncertainty.diff); then \
		echo "check-handoff-bad: the constraints without the setup uncertainty gave the same figures"; exit 1; \
	fi
	@grep -q "^> setup worst slack:" $(HANDOFF_BAD)/uncertainty.diff \
		|| { echo "check-handoff-bad: the setup worst slack did not change"; exit 1; }
	@echo "check-handoff-bad: every bad case failed as it must"
