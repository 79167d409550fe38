# ============================================================================
# r12.mk : release 1.2, release 1.1's logic laid out again on all layers
# ============================================================================

# The layout stages of release 1.0 run on release 1.1's synthesized netlist,
# with the settings of flow/r12.tcl, into a folder of their own.
R12_DIR        = build/r12
R12_LAYOUT_DIR = $(R12_DIR)/layout
R12_SETTINGS   = flow/r12.tcl
R12_ROUTED     ?= 5_trim
R12_SIGNOFF    = signoff/aubisque_r12.toml
R12_MAKE       = $(MAKE) --no-print-directory LAYOUT_DIR=$(R12_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_SYNTH) \
                 LAYOUT_SETTINGS=$(R12_SETTINGS) ROUTED_STAGE=$(R12_ROUTED) FINISH_STAGE=7_hold \
                 HOLD_SIGNOFF=$(R12_SIGNOFF)

.PHONY: r12-place r12-cts r12-route r12-layout r12-gds

r12-place: $(ECO_SYNTH)
	$(R12_MAKE) place

r12-cts: $(ECO_SYNTH)
	$(R12_MAKE) cts

r12-route: $(ECO_SYNTH)
	$(R12_MAKE) route

r12-layout: $(ECO_SYNTH)
	$(R12_MAKE) layout

r12-gds: r12-layout
	$(R12_MAKE) gds

# The taps that the tree stage weighed for each SRAM branch of release 1.2
.PHONY: r12-branch-taps
r12-branch-taps:
	$(R12_MAKE) branch-taps

# ---- checks -------------------------------------------------------------------

# The own checks of release 1.0, the floorplan check and the layout targets,
# on the release 1.2 layout. As for release 1.1, the sub-makes keep release
# 1.0's layout folder, whose stages they would otherwise take as their own.
R12_OWN_DIR    = build/own_checks_r12
R12_CHECK_VARS = OWN_DIR=$(R12_OWN_DIR) FINAL_DEF=$(R12_LAYOUT_DIR)/final.def \
                 FINAL_DB=$(R12_LAYOUT_DIR)/final.odb SCAN_NETLIST=$(R12_LAYOUT_DIR)/final.v \
                 SCAN_CHAINS=$(R12_LAYOUT_DIR)/scan_chains.txt XCHECK_NETLIST=$(R12_LAYOUT_DIR)/final_logic.v \
                 SPARE_POSITIONS=$(R12_LAYOUT_DIR)/spare_clusters.csv XCHECK_RTL="$(ECO_RTL_FILES)"

.PHONY: r12-own-checks r12-check-floorplan signoff-r12

r12-own-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory own-checks $(R12_CHECK_VARS)
	$(MAKE) --no-print-directory r12-check-floorplan
	$(MAKE) --no-print-directory layout-targets TARGETS_DIR=$(R12_LAYOUT_DIR) TARGETS_OUT=$(R12_OWN_DIR)/targets

r12-check-floorplan:
	$(CHECK_FLOORPLAN) --def $(R12_LAYOUT_DIR)/3_place.def

signoff-r12: $(ECO_DESIGN)
	signoff run $(R12_SIGNOFF)

# ---- continuous integration ------------------------------------------------------

# The newest layout through placement: its stage faults, the placed
# netlist's equivalence with the patched sources, sign-off's early checks,
# the floorplan, scan shift on the placed netlist and the reset from X on
# the synthesized one, each with the bad input that it must fail on
R12_CI_VARS = SCAN_NETLIST=$(R12_LAYOUT_DIR)/aubisque_placed.v SCAN_CHAINS=$(R12_LAYOUT_DIR)/scan_chains.txt \
              SCAN_DIR=$(R12_OWN_DIR)/scan_shift_placed OWN_DIR=$(R12_OWN_DIR) \
              XCHECK_NETLIST=$(ECO_SYNTH) XCHECK_RTL="$(ECO_RTL_FILES)"

.PHONY: r12-ci r12-early

r12-ci: r12-place
	$(R12_MAKE) place-faults check-floorplan check-floorplan-fault
	$(MAKE) --no-print-directory $(EQUIV_R12_VERDICT) r12-early
	$(MAKE) --no-print-directory scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault $(R12_CI_VARS)

r12-early: $(ECO_DESIGN)
	signoff run $(R12_SIGNOFF) --early $(R12_LAYOUT_DIR)/3_place.def --out build/signoff/early-r12

# ---- hand-off views and the strict antenna deck -------------------------------------

# The views of release 1.2, read back against its own sign-off run and the
# patched bench
R12_VIEWS_DIR = $(R12_DIR)/views

.PHONY: r12-views r12-antenna-strict

r12-views: $(ECO_DIR)/sources.stamp
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(R12_LAYOUT_DIR) VIEWS_DIR=$(R12_VIEWS_DIR) \
	    VIEWS_LVS_DATABASE=build/signoff/aubisque-r12/decks/database.tsv \
	    VIEWS_SIM_BENCH=$(ECO_SOURCES)/tb/aubisque_tb.sv OWN_DIR=$(R12_OWN_DIR)

r12-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict FINAL_GDS_CHECKED=$(R12_LAYOUT_DIR)/final.gds \
	    ANTENNA_DIR=$(R12_OWN_DIR)/antenna_strict
