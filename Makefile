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
include scripts/testability.mk
include flow/views.mk
include eco/eco.mk
include flow/r12.mk
include flow/r13.mk
include flow/r14.mk
include scripts/layout_targets.mk
include scripts/pictures.mk
include scripts/gating.mk
include scripts/ports.mk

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

# Lock, design, bench, coverage and mutants: the sign-off that needs no layout
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The releases and the 120 MHz grade from the sources: the release 1.0
# layout and GDS, the release 1.1 change on it, release 1.2 laid out again,
# the grade and release 1.4 laid out by their flows, then the sign-offs, each
# in its own folder, with the checks that sign-off does not make beside them.
# The sign-offs run in two chains, releases 1.4, 1.0 and 1.1 beside 1.2 and
# the grade: with three side by side the machine's 47 GB ran out during their
# DRC steps and the kernel stopped the release 1.1 run. Release 1.1's timing
# check through its new cells and release 1.4's quiet flop count read their
# sign-offs' parasitics and activity, so they run last. Every step runs
# whatever the others find, and the target fails if any failed.
SIGNOFF_LOGS = build/signoff/logs

signoff:
	@echo "signoff: started $$(date -u +%H:%M:%S)"
	$(MAKE) layout gds
	$(MAKE) eco-sources eco-synth eco-layout eco-gds
	$(MAKE) r12-gds
	$(MAKE) r13-synth r13-gds
	$(MAKE) r14-synth r14-gds
	@echo "signoff: layouts done $$(date -u +%H:%M:%S)"
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	( signoff run $(R14_SIGNOFF) > $(SIGNOFF_LOGS)/aubisque-r14.log 2>&1; newest=$$?; \
	  $(SIGNOFF) > $(SIGNOFF_LOGS)/aubisque.log 2>&1; first=$$?; \
	  $(SIGNOFF_ECO) > $(SIGNOFF_LOGS)/aubisque-eco.log 2>&1 && exit $$(( first | newest )) ) & older=$$!; \
	( signoff run $(R12_SIGNOFF) > $(SIGNOFF_LOGS)/aubisque-r12.log 2>&1; first=$$?; \
	  signoff run $(R13_SIGNOFF) > $(SIGNOFF_LOGS)/aubisque120.log 2>&1 && exit $$first ) & newer=$$!; \
	$(MAKE) own-checks check-floorplan || status=1; \
	$(MAKE) r12-own-checks || status=1; \
	$(MAKE) r13-own-checks || status=1; \
	wait $$older || status=1; wait $$newer || status=1; \
	$(MAKE) r14-own-checks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	for log in aubisque-r14 aubisque aubisque-eco aubisque-r12 aubisque120; do \
	    grep -E '^(FAIL|ERROR)  ' $(SIGNOFF_LOGS)/$$log.log; tail -n 1 $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	echo "signoff: finished $$(date -u +%H:%M:%S)"; \
	exit $$status

# The function sign-off of release 1.0's sources, of release 1.1's, which
# releases 1.2 and 1.3 share, and of release 1.4's gated sources; the
# release 1.1 cases; the grade's bench at 8.333 ns; release 1.4 through
# placement. Release 1.4's placement checks stand in for those of releases
# 1.2 and 1.3 (r12-ci, r13-ci), whose layout scripts and settings it runs
# too. The function sign-offs of releases 1.1 and 1.4 and the grade's bench
# run beside the rest from the start: each compiles a bench whose largest
# generated C++ file takes up to 20 minutes on one core.
CI_GRADE_LOG = build/signoff/function-r13.log
CI_R14_LOG   = build/signoff/function-r14.log
CI_ECO_LOG   = build/signoff/function-eco.log

ci: model lint $(R13_DESIGN) $(R14_DESIGN) $(ECO_DESIGN)
	@mkdir -p $(dir $(CI_GRADE_LOG)); status=0; \
	$(MAKE) --no-print-directory signoff-function-r13 > $(CI_GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-function-r14 > $(CI_R14_LOG) 2>&1 & gated=$$!; \
	$(MAKE) --no-print-directory signoff-function-eco > $(CI_ECO_LOG) 2>&1 & change=$$!; \
	$(MAKE) --no-print-directory signoff-function eco-cases r14-ci || status=1; \
	wait $$grade || status=1; wait $$gated || status=1; wait $$change || status=1; \
	cat $(CI_ECO_LOG) $(CI_GRADE_LOG) $(CI_R14_LOG); \
	exit $$status

# ---- housekeeping -----------------------------------------------------------

# build is a link into the cache, so its contents go and the link stays
clean:
	rm -rf build/*

# ============================================================================
# Own checks
# ============================================================================

# Checks that sign-off does not make. The layout checks read the final
# layout, build/layout/final.*, and fail until it exists.

.PHONY: own-checks own-check-faults scan-shift reset-xcheck check-spares check-decap check-layers \
        clock-report scan-shift-fault reset-xcheck-fault check-spares-fault check-decap-fault \
        check-layers-fault clock-report-fault antenna-strict antenna-strict-fault cell-classes \
        check-keepout-routing check-keepout-routing-fault

OWN_DIR        = build/own_checks
FINAL_DEF     ?= build/layout/final.def
FINAL_DB      ?= build/layout/final.odb
MACRO_MODELS   = $(filter-out %_tb.sv,$(BENCH_FILES))
KIT_MODELS     = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_io/verilog/sg13g2_io.v

own-checks: scan-shift reset-xcheck check-spares check-decap check-layers clock-report check-keepout-routing

own-check-faults: scan-shift-fault reset-xcheck-fault check-spares-fault check-decap-fault \
                  check-layers-fault clock-report-fault check-keepout-routing-fault

# $(1) word of the verdict, $(2) log, $(3) bench top, $(4) file list, $(5) include folder
define check_simulation
start=$$(date +%s); status=0; \
timeout 600 $(call simulate_check,$(2),$(3),$(4),$(5)) || status=$$?; \
grep -i '^$(1)[ :]\|^  ' $(2) || true; \
echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status"; \
if [ $$status -ne 0 ] || ! grep -qx '$(1) PASS' $(2) || grep -q '^$(1) FAIL' $(2); then \
    echo "$(3) failed"; tail -n 5 $(2); exit 1; \
fi
endef

# $(1) fault, $(2) command that must fail, $(3) text that its output must hold
define expect_failure
mkdir -p $(OWN_DIR)/faults
if $(2) > $(OWN_DIR)/faults/$(1).log 2>&1; then \
    echo "$(1): the broken input passed"; exit 1; \
elif ! grep -q '$(3)' $(OWN_DIR)/faults/$(1).log; then \
    echo "$(1): failed for another reason"; tail -n 20 $(OWN_DIR)/faults/$(1).log; exit 1; \
fi; \
echo "$(1): failed, as it must: $$(grep -m1 '$(3)' $(OWN_DIR)/faults/$(1).log)"
endef

# ---- scan shift ---------------------------------------------------------------

SCAN_NETLIST ?= $(if $(wildcard build/layout/final.v),build/layout/final.v,$(PLACED_NETLIST))
SCAN_CHAINS  ?= build/layout/scan_chains.txt
SCAN_DIR     ?= $(OWN_DIR)/scan_shift

# Liberty's cell models, whose flops update like nonblocking assignments, so
# that no bit is lost behind a clock tree without delays
scan-shift: build/models/cells.v
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --bench scripts/scan_shift_tb.sv \
	    --models build/models/cells.v tb/clock_gate_cell.v $(MACRO_MODELS) --out $(SCAN_DIR)
	@$(call check_simulation,SCAN,$(SCAN_DIR)/run.log,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR))

# Two chains crossed, one cut, and a lockup latch open in the wrong half
scan-shift-fault: build/models/cells.v
	@for fault in scan-swap scan-cut lockup-phase; do \
	    python3 scripts/plant_check_fault.py $$fault $(SCAN_NETLIST) $(OWN_DIR)/faults/$$fault.v \
	        --chains $(SCAN_CHAINS) || exit 1; \
	done
	@$(call expect_failure,scan-swap,$(MAKE) --no-print-directory scan-shift \
	    SCAN_NETLIST=$(OWN_DIR)/faults/scan-swap.v SCAN_DIR=$(OWN_DIR)/faults/scan-swap,carries in_data)
	@$(call expect_failure,scan-cut,$(MAKE) --no-print-directory scan-shift \
	    SCAN_NETLIST=$(OWN_DIR)/faults/scan-cut.v SCAN_DIR=$(OWN_DIR)/faults/scan-cut,SCAN FAIL chain 3)
	@$(call expect_failure,lockup-phase,$(MAKE) --no-print-directory scan-shift \
	    SCAN_NETLIST=$(OWN_DIR)/faults/lockup-phase.v SCAN_DIR=$(OWN_DIR)/faults/lockup-phase,changes in the high half)

# ---- reset from X -------------------------------------------------------------

XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_DIR     ?= $(OWN_DIR)/reset_xcheck
# Clock gates of a design that has them, each of whose outputs is checked
XCHECK_GATES   ?=
XCHECK_DEFINES  = $(if $(XCHECK_GATES),+define+GATED_CLOCKS)

# The kit's own cell models, for their handling of unknown values
reset-xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)/rtl $(XCHECK_DIR)/netlist
	@$(if $(XCHECK_GATES),python3 scripts/gated_clocks.py --netlist $(XCHECK_NETLIST) --hierarchy rtl \
	    --gates $(XCHECK_GATES) --out $(XCHECK_DIR)/rtl/gated_clocks.svh)
	@$(if $(XCHECK_GATES),python3 scripts/gated_clocks.py --netlist $(XCHECK_NETLIST) --hierarchy netlist \
	    --gates $(XCHECK_GATES) --out $(XCHECK_DIR)/netlist/gated_clocks.svh)
	@printf '%s\n' $(XCHECK_DEFINES) +incdir+$(XCHECK_DIR)/rtl $(KIT_MODELS) $(MACRO_MODELS) $(XCHECK_RTL) \
	    scripts/reset_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@printf '%s\n' $(XCHECK_DEFINES) +incdir+$(XCHECK_DIR)/netlist $(KIT_MODELS) $(MACRO_MODELS) $(XCHECK_NETLIST) \
	    scripts/reset_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@$(call check_simulation,XCHECK,$(XCHECK_DIR)/rtl.log,reset_xcheck_tb,$(XCHECK_DIR)/rtl.f,)
	@$(call check_simulation,XCHECK,$(XCHECK_DIR)/netlist.log,reset_xcheck_tb,$(XCHECK_DIR)/netlist.f,)

# The in_ready flop with its reset pin tied high
reset-xcheck-fault: $(XCHECK_NETLIST)
	@python3 scripts/plant_check_fault.py reset-tie $(XCHECK_NETLIST) $(OWN_DIR)/faults/reset-tie.v
	@$(call expect_failure,reset-tie,$(MAKE) --no-print-directory reset-xcheck \
	    XCHECK_NETLIST=$(OWN_DIR)/faults/reset-tie.v XCHECK_DIR=$(OWN_DIR)/faults/reset-tie,in_ready = x)

# A clock gate whose enable is unknown, for a design with gates
.PHONY: reset-xcheck-gate-fault
reset-xcheck-gate-fault: $(XCHECK_NETLIST)
	@python3 scripts/plant_check_fault.py gate-unknown $(XCHECK_NETLIST) $(OWN_DIR)/faults/gate-unknown.v
	@$(call expect_failure,gate-unknown,$(MAKE) --no-print-directory reset-xcheck \
	    XCHECK_NETLIST=$(OWN_DIR)/faults/gate-unknown.v XCHECK_DIR=$(OWN_DIR)/faults/gate-unknown,GCLK = x)

# ---- final layout -------------------------------------------------------------

SPARE_POSITIONS ?= build/layout/spare_clusters.csv
CHECK_FINAL      = python3 scripts/check_final_layout.py --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) \
                   --procmon $(PROCMON_DIR)

check-spares:
	$(CHECK_FINAL) spares --def $(FINAL_DEF) --positions $(SPARE_POSITIONS)

check-decap:
	$(CHECK_FINAL) decap --def $(FINAL_DEF)

check-layers:
	$(CHECK_FINAL) layers --def $(FINAL_DEF)

# The west half's spare cells removed, a decap removed and another made a
# filler, a signal wire on TopMetal1
check-spares-fault:
	@python3 scripts/plant_check_fault.py spare-far $(FINAL_DEF) $(OWN_DIR)/faults/spare-far.def
	@$(call expect_failure,spare-far,$(CHECK_FINAL) spares --def $(OWN_DIR)/faults/spare-far.def \
	    --positions $(SPARE_POSITIONS),farther than)

check-decap-fault:
	@python3 scripts/plant_check_fault.py decap-gap $(FINAL_DEF) $(OWN_DIR)/faults/decap-gap.def
	@$(call expect_failure,decap-gap,$(CHECK_FINAL) decap --def $(OWN_DIR)/faults/decap-gap.def,free sites hold neither)

check-layers-fault:
	@python3 scripts/plant_check_fault.py layer-high $(FINAL_DEF) $(OWN_DIR)/faults/layer-high.def
	@$(call expect_failure,layer-high,$(CHECK_FINAL) layers --def $(OWN_DIR)/faults/layer-high.def,wired above)

# ---- keep-out routing ---------------------------------------------------------

# The floorplan check reads the placed DEF, which has no wires yet, so the
# keep-out is checked again on the final DEF
check-keepout-routing:
	$(CHECK_FLOORPLAN) --routed --def $(FINAL_DEF)

# A signal wire moved over the process monitor, and the placed DEF, whose
# nets carry no wires
check-keepout-routing-fault:
	@python3 scripts/plant_check_fault.py keepout-wire $(FINAL_DEF) $(OWN_DIR)/faults/keepout-wire.def
	@$(call expect_failure,keepout-wire,$(CHECK_FLOORPLAN) --routed \
	    --def $(OWN_DIR)/faults/keepout-wire.def,routed in the keep-out)
	@$(call expect_failure,keepout-unrouted,$(CHECK_FLOORPLAN) --routed \
	    --def $(LAYOUT_DIR)/3_place.def,carry no wiring)

# ---- antennas with diodes judged per metal level ------------------------------

FINAL_GDS_CHECKED ?= build/layout/final.gds
ANTENNA_DIR       ?= $(OWN_DIR)/antenna_strict

# Over half an hour on the final GDS, so it runs on its own, outside CI
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(FINAL_GDS_CHECKED) --out $(ANTENNA_DIR)

# A gate on a large Metal1 plate with no diode
antenna-strict-fault:
	@$(call expect_failure,antenna-plate,python3 scripts/antenna_strict.py --plant-fault \
	    --gds $(OWN_DIR)/faults/antenna_plate.gds --top plate --out $(OWN_DIR)/faults/antenna_plate,ANTENNA FAIL)

# ---- cell classes ---------------------------------------------------------------

cell-classes:
	python3 scripts/cell_classes.py placed=$(LAYOUT_DIR)/3_place.def final=$(LAYOUT_DIR)/final.def \
	    --out $(OWN_DIR)/cell_classes.txt

# ---- clock tree ---------------------------------------------------------------

CLOCK_DIR        ?= $(OWN_DIR)/clock
CLOCK_SDC        ?= constraints/func.sdc
CLOCK_PARASITICS ?= global_route
FINAL_SPEF       ?= build/layout/final.spef

# The SRAM lead is the specification's 0.8 ns, give or take 0.2 ns
CLOCK_LIMITS_slow = IF_INSERTION_MAX=1.8 SRAM_LEAD_MIN=0.6 SRAM_LEAD_MAX=1.0
CLOCK_LIMITS_fast =

# $(1) cell corner, $(2) pad corner, $(3) SRAM corner
corner_libs      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_DIR)/lib/sg13g2_io_$(2).lib \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(3).lib) $(PROCMON_DIR)/aubisque_procmon_$(1).lib
CLOCK_LIBS_slow  = $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
CLOCK_LIBS_fast  = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# One corner loaded at a time, so that no arrival mixes them
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@failed=0; for corner in slow fast; do \
	    start=$$(date +%s); \
	    if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_slow)"; limits="$(CLOCK_LIMITS_slow)"; \
	    else libs="$(CLOCK_LIBS_fast)"; limits="$(CLOCK_LIMITS_fast)"; fi; \
	    report=$(CLOCK_DIR)/clock_$$corner.rpt; log=$(CLOCK_DIR)/clock_$$corner.log; rm -f $$report; \
	    env $$limits CORNER=$$corner PARASITICS=$(CLOCK_PARASITICS) DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) \
	        LIBERTY="$$libs" SDC=$(CLOCK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$$report \
	        THREADS=4 timeout 600 $(PNR) -exit scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    cat $$report 2>/dev/null; \
	    grep '^clock_report:' $$log | grep -v 'failed at the' || [ -f $$report ] || tail -n 5 $$log; \
	    echo "clock-report: $$corner corner in $$(( $$(date +%s) - start )) s"; \
	done; exit $$failed

# A copy of the layout with one flop's clock pin cut
clock-report-fault:
	@mkdir -p $(OWN_DIR)/faults
	@FAULT_IN=$(FINAL_DB) FAULT_OUT=$(OWN_DIR)/faults/unclocked.odb $(PNR) -exit scripts/plant_clock_fault.tcl \
	    > $(OWN_DIR)/faults/unclocked_plant.log 2>&1 || { tail -n 5 $(OWN_DIR)/faults/unclocked_plant.log; exit 1; }
	@$(call expect_failure,unclocked,$(MAKE) --no-print-directory clock-report \
	    FINAL_DB=$(OWN_DIR)/faults/unclocked.odb CLOCK_DIR=$(OWN_DIR)/faults/unclocked,FAIL the clocks reach)
