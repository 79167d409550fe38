# ============================================================================
# r14.mk : release 1.4, release 1.1 with clock gates on release 1.2's die
# ============================================================================

# Release 1.1's sources with the clock gate patch, synthesized at 103 MHz
# and laid out by the release 1.2 flow with the settings of flow/r14.tcl
# read after flow/r12.tcl, into a folder of their own.
R14_DIR        = build/r14
R14_SOURCES    = $(R14_DIR)/src
R14_PATCH      = eco/r14/rtl.patch
R14_CHANGED    = $(shell sed -n 's|^+++ b/||p' $(R14_PATCH))
R14_ADDED      = $(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/||p}' $(R14_PATCH))
R14_BASE       = $(foreach file,$(filter-out $(R14_ADDED),$(R14_CHANGED)),$(filter %/$(notdir $(file)),$(ECO_RTL_FILES)))
R14_RTL_FILES  = $(foreach file,$(ECO_RTL_FILES),$(if $(filter $(notdir $(file)),$(notdir $(R14_CHANGED))),$(R14_SOURCES)/rtl/$(notdir $(file)),$(file))) \
                 $(addprefix $(R14_SOURCES)/,$(R14_ADDED))
R14_SYNTH      = $(R14_DIR)/synth/aubisque.v
R14_DESIGN     = $(R14_DIR)/design.json
R14_LAYOUT_DIR = $(R14_DIR)/layout
R14_SETTINGS   = flow/r12.tcl flow/r14.tcl
R14_ROUTED     ?= 5_trim
R14_SIGNOFF    = signoff/aubisque_r14.toml
# Clock gates of the patch, each checked for an unknown output after reset
R14_GATES      = 29
R14_MAKE       = $(MAKE) --no-print-directory LAYOUT_DIR=$(R14_LAYOUT_DIR) LAYOUT_NETLIST=$(R14_SYNTH) \
                 LAYOUT_SETTINGS="$(R14_SETTINGS)" ROUTED_STAGE=$(R14_ROUTED) FINISH_STAGE=7_hold \
                 HOLD_SIGNOFF=$(R14_SIGNOFF) HOLD_SIGNOFF_DEFINES="-D layout=$(R14_LAYOUT_DIR)" ORDER_ROUTES=1

.PHONY: r14-sources r14-synth r14-equiv r14-equiv-placed r14-place r14-cts r14-route r14-layout r14-gds

# ---- patched sources, synthesis and design description ----------------------

r14-sources: $(R14_DESIGN)

# Each changed file starts from release 1.1's copy of it
$(R14_DIR)/sources.stamp: $(ECO_DIR)/sources.stamp $(R14_PATCH) $(R14_BASE)
	rm -rf $(R14_SOURCES)
	mkdir -p $(R14_SOURCES)/rtl
	cp $(R14_BASE) $(R14_SOURCES)/rtl/
	patch -d $(R14_SOURCES) -p1 --no-backup-if-mismatch --quiet < $(R14_PATCH)
	touch $@

$(R14_DESIGN): $(R14_DIR)/sources.stamp $(ECO_DESIGN) eco/r14/r14_design.py
	python3 eco/r14/r14_design.py --design $(ECO_DESIGN) --patch $(R14_PATCH) --sources $(R14_SOURCES) --out $@

r14-synth: $(R14_SYNTH) $(R14_DESIGN)

r14-equiv: $(EQUIV_R14_SYNTH_VERDICT)

r14-equiv-placed: $(EQUIV_R14_PLACED_VERDICT)

$(R14_SYNTH): $(R14_DIR)/sources.stamp $(SYNTH_INPUTS)
	$(call synthesize,$(R14_DIR)/synth,5,$(R14_RTL_FILES))

# ---- layout -------------------------------------------------------------------

r14-place: $(R14_SYNTH)
	$(R14_MAKE) place

r14-cts: $(R14_SYNTH)
	$(R14_MAKE) cts

r14-route: $(R14_SYNTH)
	$(R14_MAKE) route

r14-layout: $(R14_SYNTH) $(R14_DESIGN)
	$(R14_MAKE) layout

r14-gds: r14-layout
	$(R14_MAKE) gds

.PHONY: r14-branch-taps
r14-branch-taps:
	$(R14_MAKE) branch-taps

# ---- checks -------------------------------------------------------------------

R14_OWN_DIR    = build/own_checks_r14
R14_CHECK_VARS = OWN_DIR=$(R14_OWN_DIR) FINAL_DEF=$(R14_LAYOUT_DIR)/final.def \
                 FINAL_DB=$(R14_LAYOUT_DIR)/final.odb SCAN_NETLIST=$(R14_LAYOUT_DIR)/final.v \
                 SCAN_CHAINS=$(R14_LAYOUT_DIR)/scan_chains.txt XCHECK_NETLIST=$(R14_LAYOUT_DIR)/final_logic.v \
                 SPARE_POSITIONS=$(R14_LAYOUT_DIR)/spare_clusters.csv XCHECK_RTL="$(R14_RTL_FILES)" \
                 XCHECK_GATES=$(R14_GATES)
R14_TARGETS    = TARGETS_DIR=$(R14_LAYOUT_DIR) TARGETS_OUT=$(R14_OWN_DIR)/targets TARGETS_RELEASE=r14 \
                 TARGETS_HOLD_MAX=2100 TARGETS_CELLS_MAX=34500

.PHONY: r14-own-checks r14-check-floorplan r14-clock-gates r14-clock-gates-fault signoff-r14 signoff-function-r14

r14-own-checks: $(R14_DESIGN)
	$(MAKE) --no-print-directory own-checks reset-xcheck-gate-fault $(R14_CHECK_VARS)
	$(MAKE) --no-print-directory r14-check-floorplan
	$(MAKE) --no-print-directory layout-targets $(R14_TARGETS)
	$(MAKE) --no-print-directory r14-clock-gates r14-clock-gates-fault OWN_DIR=$(R14_OWN_DIR)

# The gates of the final layout: each test enable from the scan_en pad,
# each register near its gate, and the clk_core flops that still take a
# free clock while their contents hold still on the workload, from the
# activity of the release's sign-off. A port's pin registers lie along its
# SRAM's pin edge, up to 703 um long, so a gate's registers stay within that
# edge and its halos.
R14_ACTIVITY    = build/signoff/aubisque-r14/activity/activity.tcl
R14_GATE_CHECK  = python3 scripts/clock_gates.py --activity $(R14_ACTIVITY) --gates $(R14_GATES) \
                  --reach-max 750 --quiet-max 170

r14-clock-gates:
	@mkdir -p $(R14_OWN_DIR)
	$(R14_GATE_CHECK) --def $(R14_LAYOUT_DIR)/final.def | tee $(R14_OWN_DIR)/clock_gates.txt

# The snapshot gate's test enable taken off the scan_en tree
r14-clock-gates-fault:
	@mkdir -p $(R14_OWN_DIR)/faults
	sed '0,/( u_core.u_apb.u_snapshot_gate.u_cell SCE )/s///' $(R14_LAYOUT_DIR)/final.def > $(R14_OWN_DIR)/faults/gate-open.def
	@$(call expect_failure,gate-open,$(R14_GATE_CHECK) --def $(R14_OWN_DIR)/faults/gate-open.def,not driven from scan_en)

r14-check-floorplan:
	$(CHECK_FLOORPLAN) --def $(R14_LAYOUT_DIR)/3_place.def

signoff-r14: $(R14_DESIGN)
	signoff run $(R14_SIGNOFF)

# Lock, design, bench, coverage and mutants of the gated sources
signoff-function-r14: $(R14_DESIGN)
	signoff run $(R14_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function-r14

# The gates' enable checks in every mode at the slow and fast corners, on
# the parasitics of the release's sign-off, one corner loaded at a time
R14_SIGNOFF_DIR = build/signoff/aubisque-r14

.PHONY: r14-gate-timing
r14-gate-timing:
	@mkdir -p $(R14_OWN_DIR)/gate_timing
	@failed=0; for corner in slow fast; do \
	    case $$corner in slow) libs="$(CLOCK_LIBS_slow)"; spef=slow_1p08V_125C;; \
	                     fast) libs="$(CLOCK_LIBS_fast)"; spef=fast_1p32V_m40C;; esac; \
	    for mode in func shift bist; do \
	        report=$(R14_OWN_DIR)/gate_timing/$${mode}_$$corner.rpt; \
	        CORNER=$$corner DB=$(R14_LAYOUT_DIR)/final.odb LIBERTY="$$libs" SDC=constraints/$$mode.sdc \
	            SPEF=$(R14_SIGNOFF_DIR)/parasitics/$$spef.spef timeout 600 $(PNR) -exit scripts/gate_timing.tcl \
	            > $$report 2>&1 || failed=1; \
	        grep '^gate_timing:' $$report || { tail -n 5 $$report; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# Release 1.2's worst SRAM read on the same measure, to set beside 1.4's
.PHONY: r12-sram-read
r12-sram-read:
	@mkdir -p $(R14_OWN_DIR)/gate_timing
	GATES=0 CORNER=slow DB=$(R12_LAYOUT_DIR)/final.odb LIBERTY="$(CLOCK_LIBS_slow)" SDC=constraints/func.sdc \
	    SPEF=build/signoff/aubisque-r12/parasitics/slow_1p08V_125C.spef timeout 600 $(PNR) -exit scripts/gate_timing.tcl \
	    > $(R14_OWN_DIR)/gate_timing/r12_func_slow.rpt 2>&1 || { tail -n 5 $(R14_OWN_DIR)/gate_timing/r12_func_slow.rpt; exit 1; }
	@grep '^gate_timing:' $(R14_OWN_DIR)/gate_timing/r12_func_slow.rpt

# ---- continuous integration ------------------------------------------------------

R14_CI_VARS = SCAN_NETLIST=$(R14_LAYOUT_DIR)/aubisque_placed.v SCAN_CHAINS=$(R14_LAYOUT_DIR)/scan_chains.txt \
              SCAN_DIR=$(R14_OWN_DIR)/scan_shift_placed OWN_DIR=$(R14_OWN_DIR) \
              XCHECK_NETLIST=$(R14_SYNTH) XCHECK_RTL="$(R14_RTL_FILES)" XCHECK_GATES=$(R14_GATES)

# ---- surviving mutant against the chip outputs ------------------------------------

# The bench's runs on release 1.4's sources and on a copy with survivor 1 of
# the release's mutant draw (u_model1's BIST gate on the inverted clock),
# every chip output compared at every change. The macro's BIST pins must
# move, or the patch did not take effect.
R14_COMPARE_DIR = $(R14_DIR)/output_compare
R14_COMPARE     = python3 scripts/output_compare.py --design $(R14_DESIGN) --simulator '$(SIM_COMPARE)' \
                  --library build/models/cells.v tb/clock_gate_cell.v
R14_BIST_PINS   = $(foreach port,A B,$(addprefix u_core.u_model1.g_macro.u_macro.$(port)_BIST_,EN MEN WEN REN ADDR DIN))

.PHONY: r14-survivor-outputs r14-survivor-outputs-fault

r14-survivor-outputs: $(R14_DESIGN) build/models/cells.v
	$(R14_COMPARE) --patch tests/mutants/r14_01_model1_bist_gate_clock.patch --probe $(R14_BIST_PINS) \
	    --probe-clock clk_core --out $(R14_COMPARE_DIR)/survivor1

# Mutant 91 of the draw, which the bench caught, holds the output FIFO's BIST
# read enable low, so the outputs must differ
r14-survivor-outputs-fault: $(R14_DESIGN) build/models/cells.v
	@$(call expect_failure,survivor-outputs,$(R14_COMPARE) --patch tests/mutants/r14_91_fifo_out_bist_b_men.patch \
	    --out $(R14_COMPARE_DIR)/mutant91,outputs differ)

.PHONY: r14-ci r14-early

r14-ci: r14-place
	$(R14_MAKE) place-faults check-floorplan check-floorplan-fault FAULT_DIR=$(R14_DIR)/layout_fault
	$(MAKE) --no-print-directory $(EQUIV_R14_PLACED_VERDICT) r14-early
	$(MAKE) --no-print-directory scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault reset-xcheck-gate-fault \
	    $(R14_CI_VARS)
	$(MAKE) --no-print-directory r14-survivor-outputs r14-survivor-outputs-fault OWN_DIR=$(R14_OWN_DIR)

r14-early: $(R14_DESIGN)
	signoff run $(R14_SIGNOFF) --early $(R14_LAYOUT_DIR)/3_place.def --out build/signoff/early-r14

# ---- hand-off views and the strict antenna deck -------------------------------------

R14_VIEWS_DIR = $(R14_DIR)/views

.PHONY: r14-views r14-antenna-strict

r14-views: $(R14_DIR)/sources.stamp
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(R14_LAYOUT_DIR) VIEWS_DIR=$(R14_VIEWS_DIR) \
	    VIEWS_LVS_DATABASE=build/signoff/aubisque-r14/decks/database.tsv \
	    VIEWS_SIM_BENCH=$(ECO_SOURCES)/tb/aubisque_tb.sv OWN_DIR=$(R14_OWN_DIR)

r14-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict FINAL_GDS_CHECKED=$(R14_LAYOUT_DIR)/final.gds \
	    ANTENNA_DIR=$(R14_OWN_DIR)/antenna_strict
