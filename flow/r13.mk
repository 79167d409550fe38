# ============================================================================
# r13.mk : release 1.3, the 120 MHz grade of release 1.2
# ============================================================================

# Release 1.1's logic synthesized again at the grade's core period and laid
# out by the release 1.2 flow, with the settings of flow/r13.tcl read after
# flow/r12.tcl, into a folder of its own. The constraints take the period
# from CORE_PERIOD, so every step that reads them gets it in its environment.
R13_DIR        = build/r13
R13_LAYOUT_DIR = $(R13_DIR)/layout
R13_PERIOD     = 8.333
R13_SYNTH      = $(R13_DIR)/synth/aubisque.v
R13_DESIGN     = $(R13_DIR)/design.json
R13_SETTINGS   = flow/r12.tcl flow/r13.tcl
R13_ROUTED     ?= 5_trim
R13_SIGNOFF    = signoff/aubisque120.toml
R13_MAKE       = CORE_PERIOD=$(R13_PERIOD) $(MAKE) --no-print-directory LAYOUT_DIR=$(R13_LAYOUT_DIR) \
                 LAYOUT_NETLIST=$(R13_SYNTH) LAYOUT_SETTINGS="$(R13_SETTINGS)" ROUTED_STAGE=$(R13_ROUTED) \
                 FINISH_STAGE=7_hold HOLD_SIGNOFF=$(R13_SIGNOFF)

.PHONY: r13-synth r13-equiv r13-equiv-placed r13-place r13-cts r13-route r13-layout r13-gds

# ---- synthesis and design description ---------------------------------------

r13-synth: $(R13_SYNTH) $(R13_DESIGN)

r13-equiv: $(EQUIV_R13_SYNTH_VERDICT)

r13-equiv-placed: $(EQUIV_R13_PLACED_VERDICT)

$(R13_SYNTH): $(ECO_DIR)/sources.stamp $(SYNTH_INPUTS)
	$(call synthesize,$(R13_DIR)/synth,5,$(ECO_RTL_FILES),$(R13_PERIOD))

# Release 1.1's runs, each at the grade's period
$(R13_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py --design $(ECO_DESIGN) --clock clk_core --period $(R13_PERIOD) --out $@

# ---- layout -------------------------------------------------------------------

r13-place: $(R13_SYNTH)
	$(R13_MAKE) place

r13-cts: $(R13_SYNTH)
	$(R13_MAKE) cts

r13-route: $(R13_SYNTH)
	$(R13_MAKE) route

# The hold round's parasitics come from the grade's sign-off, which reads
# the design description
r13-layout: $(R13_SYNTH) $(R13_DESIGN)
	$(R13_MAKE) layout

r13-gds: r13-layout
	$(R13_MAKE) gds

# The taps that the tree stage weighed for each SRAM branch of the grade
.PHONY: r13-branch-taps
r13-branch-taps:
	$(R13_MAKE) branch-taps

# ---- checks -------------------------------------------------------------------

# As for release 1.2, with the grade's own cell and hold-buffer targets. The
# clock report reads the constraints, so it runs at the grade's period, and
# judges the grade's lead window of 0.7 to 1.0 ns, whose lower end keeps the
# SRAM reads at the setup target.
R13_CLOCK_LIMITS = IF_INSERTION_MAX=1.8 SRAM_LEAD_MIN=0.7 SRAM_LEAD_MAX=1.0
R13_OWN_DIR    = build/own_checks_r13
R13_CHECK_VARS = OWN_DIR=$(R13_OWN_DIR) FINAL_DEF=$(R13_LAYOUT_DIR)/final.def \
                 FINAL_DB=$(R13_LAYOUT_DIR)/final.odb SCAN_NETLIST=$(R13_LAYOUT_DIR)/final.v \
                 SCAN_CHAINS=$(R13_LAYOUT_DIR)/scan_chains.txt XCHECK_NETLIST=$(R13_LAYOUT_DIR)/final_logic.v \
                 SPARE_POSITIONS=$(R13_LAYOUT_DIR)/spare_clusters.csv XCHECK_RTL="$(ECO_RTL_FILES)" \
                 CLOCK_LIMITS_slow="$(R13_CLOCK_LIMITS)"
R13_TARGETS    = TARGETS_DIR=$(R13_LAYOUT_DIR) TARGETS_OUT=$(R13_OWN_DIR)/targets TARGETS_RELEASE=r13 \
                 TARGETS_HOLD_MAX=2100 TARGETS_CELLS_MAX=35000

# The worst hold path into each SRAM's data inputs at the fast corner, and
# one given path (FROM, TO) at either corner, on the grade's final layout with
# the parasitics that its sign-off extracted at that corner
R13_PATHS_CORNER ?= fast
R13_PATHS_SPEF_fast = build/signoff/aubisque120/parasitics/fast_1p32V_m40C.spef
R13_PATHS_SPEF_slow = build/signoff/aubisque120/parasitics/slow_1p08V_125C.spef

.PHONY: r13-sram-hold-paths
r13-sram-hold-paths:
	@mkdir -p $(R13_OWN_DIR)
	CORE_PERIOD=$(R13_PERIOD) DB=$(R13_LAYOUT_DIR)/final.odb LIBERTY="$(CLOCK_LIBS_$(R13_PATHS_CORNER))" \
	    SDC=constraints/func.sdc SPEF=$(R13_PATHS_SPEF_$(R13_PATHS_CORNER)) \
	    timeout 600 $(PNR) -exit scripts/sram_hold_paths.tcl > $(R13_OWN_DIR)/sram_hold_paths_$(R13_PATHS_CORNER).rpt 2>&1 \
	    || { tail -n 5 $(R13_OWN_DIR)/sram_hold_paths_$(R13_PATHS_CORNER).rpt; exit 1; }
	@echo "r13-sram-hold-paths: $(R13_OWN_DIR)/sram_hold_paths_$(R13_PATHS_CORNER).rpt"

.PHONY: r13-own-checks r13-check-floorplan signoff-r13 signoff-function-r13

r13-own-checks: $(ECO_DESIGN)
	CORE_PERIOD=$(R13_PERIOD) $(MAKE) --no-print-directory own-checks $(R13_CHECK_VARS)
	$(MAKE) --no-print-directory r13-check-floorplan
	$(MAKE) --no-print-directory layout-targets $(R13_TARGETS)

r13-check-floorplan:
	$(CHECK_FLOORPLAN) --def $(R13_LAYOUT_DIR)/3_place.def

signoff-r13: $(R13_DESIGN)
	signoff run $(R13_SIGNOFF)

# Lock, design and bench of the patched sources at the grade's period
signoff-function-r13: $(R13_DESIGN)
	signoff run $(R13_SIGNOFF) --only lock,design,bench --out build/signoff/function-r13

# ---- continuous integration ------------------------------------------------------

# The grade through placement, as release 1.2's: stage faults, equivalence
# of the placed netlist, early sign-off, floorplan, scan shift and reset
# from X, each with the bad input that it must fail on. The stage faults
# keep a folder apart from release 1.2's.
R13_CI_VARS = SCAN_NETLIST=$(R13_LAYOUT_DIR)/aubisque_placed.v SCAN_CHAINS=$(R13_LAYOUT_DIR)/scan_chains.txt \
              SCAN_DIR=$(R13_OWN_DIR)/scan_shift_placed OWN_DIR=$(R13_OWN_DIR) \
              XCHECK_NETLIST=$(R13_SYNTH) XCHECK_RTL="$(ECO_RTL_FILES)"

.PHONY: r13-ci r13-early

r13-ci: r13-place
	$(R13_MAKE) place-faults check-floorplan check-floorplan-fault FAULT_DIR=$(R13_DIR)/layout_fault
	$(MAKE) --no-print-directory $(EQUIV_R13_PLACED_VERDICT) r13-early
	$(MAKE) --no-print-directory scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault $(R13_CI_VARS)

r13-early: $(R13_DESIGN)
	signoff run $(R13_SIGNOFF) --early $(R13_LAYOUT_DIR)/3_place.def --out build/signoff/early-r13

# ---- hand-off views and the strict antenna deck -------------------------------------

# The views at the grade's period: the SDC views and timing models read
# CORE_PERIOD, and the bench case on the simulation netlist runs at it
R13_VIEWS_DIR = $(R13_DIR)/views

.PHONY: r13-views r13-antenna-strict

r13-views: $(ECO_DIR)/sources.stamp
	CORE_PERIOD=$(R13_PERIOD) $(MAKE) --no-print-directory views LAYOUT_DIR=$(R13_LAYOUT_DIR) \
	    VIEWS_DIR=$(R13_VIEWS_DIR) VIEWS_LVS_DATABASE=build/signoff/aubisque120/decks/database.tsv \
	    VIEWS_SIM_BENCH=$(ECO_SOURCES)/tb/aubisque_tb.sv BENCH_PERIOD=$(R13_PERIOD) OWN_DIR=$(R13_OWN_DIR)

r13-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict FINAL_GDS_CHECKED=$(R13_LAYOUT_DIR)/final.gds \
	    ANTENNA_DIR=$(R13_OWN_DIR)/antenna_strict
