# Tool settings

# Programs
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIGNOFF ?= signoff
VERILATOR ?= verilator

# Threads, pinned so that every run gives the same netlist and leaves cores for other runs
THREADS ?= 8

# Slow-corner Liberty, macros last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STD_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)
SLOW_LIBS := $(STD_LIBS) $(MACRO_LIBS)

# Cells that the scan swap can't replace, and the platform's own bars
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# Inferred clock gates get their test pin tied low and would stop the scan shift, so none are inferred.
SYNTH_CLOCK_GATE ?=

# Clock definitions that synthesis needs beyond the constraints
SYNTH_HOOK_engine := tools/engine_clocks.tcl

# Synthesis of one level: $(call synthesize,LEVEL,TOP,OUT,FILELIST,SDC,BLACKBOXES,EXTRA_LIBS)
synthesize = SYNTH_TOP=$(2) SYNTH_OUT=$(3) SYNTH_FILES=$(4) SYNTH_SDC=$(5) SYNTH_BLACKBOXES="$(6)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(7)" SYNTH_HOOK="$(SYNTH_HOOK_$(1))" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" $(SYNTH) tools/synth.tcl

# Equivalence of a netlist with its RTL, from the reset
# $(call equiv_check,TOP,NETLIST,FILELIST,HINTS,FOLDER,BLACKBOXES,CONTROL_RULE,RESETS,RESET_CYCLES)
equiv_check = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_CONTROL_RULE=$(7) \
	EQUIV_RESET="$(8)" EQUIV_RESET_CYCLES=$(9) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) "$(6)"

# Result line of a synthesis log
synth_summary = grep -h "FLOW-040" $(1)

# Simulation of one run, compiled on the spot: $(call sim_run,CACHE,FILELIST,TOP) followed by the plusargs
sim_run = $(SIM) sim --threads 4 --timescale 1ns/1ps --cache $(1) -f $(2) --top $(3) --seed 1

# Gate-level run of netlists from X with the kit's cell models, without their timing:
# $(call gate_sim_run,CACHE,FILELIST,TOP) followed by the plusargs
gate_sim_run = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify --cache $(1) -f $(2) --top $(3) --seed 1

# Gate-level run of the bench that records the activity of one scope as SAIF, from a time in ps to
# the end: $(call sim_activity,CACHE,FILELIST,TOP,SAIF,SCOPE,FROM_PS) followed by the plusargs
sim_activity = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify --cache $(1) -f $(2) --top $(3) --seed 1 \
	--activity $(4) --activity-scope $(5) --activity-from $(6)

# Testbench build in Verilator, as the sign-off command builds it
VERILATOR_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal --output-groups 4 -j 4 \
	-MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# Presence of every program that the build calls
.PHONY: check-tools
check-tools:
	@for program in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VERILATOR) $(SIGNOFF) openroad; do \
		command -v $$program > /dev/null || { echo "$$program is missing"; exit 1; }; \
		echo "found $$program"; \
	done
