# ============================================================================
# Makefile : build, check and sign-off targets of the Aubisque chip
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

TOP       = aubisque
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF   = signoff run signoff/$(TOP).toml

# ---- sources ----------------------------------------------------------------

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
else
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC_FILES := $(wildcard constraints/*.sdc constraints/common/*.sdc)

# ---- kit and placeholder views ----------------------------------------------

SRAMS       = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_MODELS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Written with the other process-monitor views by the layout's make include
PROCMON_LIB = build/procmon/aubisque_procmon_slow_1p08V_125C.lib

PLACED_NETLIST = build/layout/aubisque_placed.v

include tools/tools.mk
-include flow/flow.mk

.PHONY: ci model lint synth synth-models4 equiv equiv-placed equiv-fault early signoff-function bench signoff clean

# ---- model ------------------------------------------------------------------

model:
	python3 model/check.py

# ---- lint -------------------------------------------------------------------

# The kit's SRAM models are read but not linted
build/lint/waivers.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(KIT)/*"\nlint_off -rule MULTIDRIVEN -file "$(KIT)/*"\n' > $@

lint: build/models/cells.v build/lint/waivers.vlt
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module $(TOP) build/lint/waivers.vlt \
	    build/models/cells.v $(SRAM_MODELS) tb/aubisque_procmon_model.sv $(RTL_FILES)

# ---- synthesis and equivalence ----------------------------------------------

synth: $(SYNTH_NETLIST)

synth-models4: build/synth/models4/aubisque.v

equiv: $(EQUIV_SYNTH_VERDICT)

equiv-placed: $(EQUIV_PLACED_VERDICT)

equiv-fault: $(EQUIV_FAULT_VERDICT)

# ---- simulation -------------------------------------------------------------

BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES  = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# One run for each plusargs entry; a run passes on a last line of BENCH PASS
bench: design.json build/models/cells.v
	mkdir -p build/bench
	python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' > build/bench/runs.txt
	failed=0; \
	while read -r plusargs; do \
	    log=build/bench/$$(echo $$plusargs | sed 's/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_').log; \
	    $(call simulate,$$log,$$plusargs) || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$plusargs"; \
	    else \
	        echo "FAIL  $$plusargs ($$log)"; failed=1; \
	    fi; \
	done < build/bench/runs.txt; \
	exit $$failed

# ---- sign-off ---------------------------------------------------------------

# Constraints and taps before routing, on the netlist or a placed DEF
EARLY_INPUT ?= build/layout/3_place.def

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT) --out build/signoff/early

# Lock, design, bench and mutants: the part of sign-off that needs no layout
signoff-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function

signoff:
	$(SIGNOFF)

ci: model lint signoff-function synth place place-faults equiv-placed equiv-fault early \
    check-floorplan check-floorplan-fault

# ---- housekeeping -----------------------------------------------------------

# build is a link into the cache, so its contents go and the link stays
clean:
	rm -rf build/*
