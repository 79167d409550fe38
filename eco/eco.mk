# ============================================================================
# eco.mk : release 1.1 on the routed release 1.0 layout
# ============================================================================

ECO_DIR         = build/eco
ECO_SOURCES     = $(ECO_DIR)/src
ECO_LAYOUT_DIR  = $(ECO_DIR)/layout
ECO_OWN_DIR     = build/own_checks_eco
RELEASE_LAYOUT  = build/layout
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_PATCHED     = $(sort $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES)))
ECO_DESIGN      = $(ECO_DIR)/design.json
ECO_RTL_FILES   = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SOURCES)/$(file),$(file)))
ECO_SYNTH       = $(ECO_DIR)/synth/aubisque.v
SIGNOFF_ECO     = signoff run signoff/aubisque_eco.toml

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-own-checks signoff-function-eco

eco-sources: $(ECO_DESIGN)

eco-synth: $(ECO_SYNTH)

eco-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/aubisque_final.png

# ---- patched sources --------------------------------------------------------

# The frozen sources stay as they are: the patches go to copies
$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(ECO_PATCHED)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_PATCHED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Release 1.1 keeps the twelve runs of release 1.0, and its apb and
# reset_apb runs hold the new cases
$(ECO_DESIGN): $(ECO_DIR)/sources.stamp design.json eco/eco_design.py
	python3 eco/eco_design.py --design design.json --sources $(ECO_SOURCES) --patched $(ECO_PATCHED) --out $@

$(ECO_SYNTH): $(ECO_DIR)/sources.stamp $(SYNTH_INPUTS)
	$(call synthesize,$(ECO_DIR)/synth,5,$(ECO_RTL_FILES))

# ---- layout ---------------------------------------------------------------------

# A metal-only change of the routed release 1.0 database. The scan chains and
# spare places of that layout hold for this one. The GDS and the checks run
# in a make of their own whose layout folder is this one, and which must not
# take the release 1.0 stages for it.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))

$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final_logic.v &: \
    $(RELEASE_LAYOUT)/final.odb eco/clamp_eco.tcl $(FLOW_TIMED)
	@mkdir -p $(ECO_LAYOUT_DIR)
	@echo "layout: clamp_eco"
	cp $(RELEASE_LAYOUT)/scan_chains.txt $(RELEASE_LAYOUT)/spare_clusters.csv $(ECO_LAYOUT_DIR)/
	@start=$$(date +%s); status=0; \
	$(LAYOUT_ENV) FLOW_DIR=flow START_DB=$(RELEASE_LAYOUT)/final.odb ECO_DIR=$(ECO_LAYOUT_DIR) \
	    $(PNR) -exit eco/clamp_eco.tcl > $(ECO_LAYOUT_DIR)/clamp_eco.log 2>&1 || status=$$?; \
	echo "clamp_eco $$(( $$(date +%s) - start )) s" >> $(ECO_LAYOUT_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -n 40 $(ECO_LAYOUT_DIR)/clamp_eco.log; exit $$status; fi
	@grep '^eco:' $(ECO_LAYOUT_DIR)/clamp_eco.log

$(ECO_LAYOUT_DIR)/aubisque_final.png: $(ECO_LAYOUT_DIR)/final.def flow/picture.tcl flow/setup.tcl
	$(LAYOUT_ENV) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/picture.tcl > $(ECO_LAYOUT_DIR)/picture_final.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT_DIR)/picture_final.log; exit 1; }

endif

eco-gds: $(ECO_LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory gds LAYOUT_DIR=$(ECO_LAYOUT_DIR)

# ---- checks -------------------------------------------------------------------

# The own checks of the release 1.0 layout, on the release 1.1 one. The
# layout folder and the design's sources stay those of release 1.0, since
# the release 1.0 stages would otherwise be taken as out of date.
ECO_CHECK_VARS = OWN_DIR=$(ECO_OWN_DIR) FINAL_DEF=$(ECO_LAYOUT_DIR)/final.def \
                 FINAL_DB=$(ECO_LAYOUT_DIR)/final.odb SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
                 SCAN_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.txt XCHECK_NETLIST=$(ECO_LAYOUT_DIR)/final_logic.v \
                 SPARE_POSITIONS=$(ECO_LAYOUT_DIR)/spare_clusters.csv XCHECK_RTL="$(ECO_RTL_FILES)"

eco-own-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-routes eco-timing

# ---- rerouted nets ----------------------------------------------------------------

.PHONY: eco-routes eco-routes-fault

# Only the nets that the change reconnects may differ from release 1.0
eco-routes:
	@mkdir -p $(ECO_OWN_DIR)
	python3 eco/eco_routes.py --before $(RELEASE_LAYOUT)/final.def --after $(ECO_LAYOUT_DIR)/final.def \
	    --touched $(ECO_LAYOUT_DIR)/eco_nets.txt --out $(ECO_OWN_DIR)/eco_routes.txt

# A plan that leaves out the new nets
eco-routes-fault:
	@mkdir -p $(ECO_OWN_DIR)/faults
	grep -v '^eco_' $(ECO_LAYOUT_DIR)/eco_nets.txt > $(ECO_OWN_DIR)/faults/eco_nets.txt
	@$(call expect_failure,eco-routes-unplanned,python3 eco/eco_routes.py --before $(RELEASE_LAYOUT)/final.def \
	    --after $(ECO_LAYOUT_DIR)/final.def --touched $(ECO_OWN_DIR)/faults/eco_nets.txt \
	    --out $(ECO_OWN_DIR)/faults/eco_routes.txt,changed outside the plan)

# Lock, design, bench, coverage and mutants of the patched sources
signoff-function-eco: $(ECO_DESIGN)
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out build/signoff/function-eco

# ---- timing through the change ----------------------------------------------------

# Slack through each new cell, in every mode at every corner, on sign-off's
# extracted parasitics, one corner loaded at a time
ECO_SIGNOFF_DIR = build/signoff/aubisque-eco
ECO_TIMING_DIR  = $(ECO_OWN_DIR)/eco_timing
ECO_CELLS_CSV   = $(ECO_LAYOUT_DIR)/eco_cells.csv
ECO_CORNERS     = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
ECO_LIBS_slow   = $(CLOCK_LIBS_slow)
ECO_LIBS_typ    = $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
ECO_LIBS_fast   = $(CLOCK_LIBS_fast)

.PHONY: eco-timing eco-timing-fault

eco-timing:
	@mkdir -p $(ECO_TIMING_DIR)
	@failed=0; for entry in $(ECO_CORNERS); do \
	    corner=$${entry%%:*}; name=$${entry#*:}; \
	    case $$corner in slow) libs="$(ECO_LIBS_slow)";; typ) libs="$(ECO_LIBS_typ)";; fast) libs="$(ECO_LIBS_fast)";; esac; \
	    for mode in func shift bist; do \
	        report=$(ECO_TIMING_DIR)/$${mode}_$$corner.rpt; rm -f $$report; \
	        CORNER=$$corner DB=$(ECO_LAYOUT_DIR)/final.odb SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$name.spef \
	            LIBERTY="$$libs" SDC=constraints/$$mode.sdc ECO_CELLS=$(ECO_CELLS_CSV) \
	            REPORT=$$report THREADS=4 timeout 600 $(PNR) -exit eco/eco_timing.tcl \
	            > $(ECO_TIMING_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep '^eco_timing:' $(ECO_TIMING_DIR)/$${mode}_$$corner.log || { tail -n 5 $(ECO_TIMING_DIR)/$${mode}_$$corner.log; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# The change's cell list with one cell that the layout lacks
eco-timing-fault:
	@mkdir -p $(ECO_OWN_DIR)/faults
	sed '2s/^\([^,]*\),[^,]*,/\1,spare_0_missing,/' $(ECO_LAYOUT_DIR)/eco_cells.csv > $(ECO_OWN_DIR)/faults/eco_cells.csv
	@$(call expect_failure,eco-cell-missing,$(MAKE) --no-print-directory eco-timing \
	    ECO_CELLS_CSV=$(ECO_OWN_DIR)/faults/eco_cells.csv ECO_TIMING_DIR=$(ECO_OWN_DIR)/faults/eco_timing,no cell spare_0_missing)

# ---- release 1.1 cases on release 1.0 ----------------------------------------------

# Each case of the change must fail on the release 1.0 RTL and pass on the
# patched one
ECO_BENCH_DIR   = $(ECO_DIR)/bench
ECO_BENCH_FILES = $(foreach file,$(BENCH_FILES),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SOURCES)/$(file),$(file)))

.PHONY: eco-cases

eco-cases: $(ECO_DIR)/sources.stamp build/models/cells.v eco/case_runs.txt
	@mkdir -p $(ECO_BENCH_DIR)
	@failed=0; \
	while read -r plusargs; do \
	    case "$$plusargs" in ""|\#*) continue;; esac; \
	    name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    for release in 1.0 1.1; do \
	        log=$(ECO_BENCH_DIR)/$${name}_$$release.log; \
	        if [ $$release = 1.0 ]; then \
	            $(subst $(BENCH_FILES),$(ECO_BENCH_FILES),$(call simulate,$$log,$$plusargs)) || true; \
	        else \
	            $(subst $(BENCH_FILES),$(ECO_BENCH_FILES),$(subst $(RTL_FILES),$(ECO_RTL_FILES),$(call simulate,$$log,$$plusargs))) || true; \
	        fi; \
	        if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	        echo "$$verdict  $$release  $$plusargs  $$(grep -m1 'BENCH FAIL' $$log | cut -c1-120)"; \
	        if { [ $$release = 1.0 ] && [ $$verdict = PASS ]; } || { [ $$release = 1.1 ] && [ $$verdict = FAIL ]; }; then failed=1; fi; \
	    done; \
	done < eco/case_runs.txt; \
	exit $$failed

# ---- hand-off views ---------------------------------------------------------------

# The views of release 1.1, read back against its own sign-off run and bench
ECO_VIEWS_DIR = $(ECO_DIR)/views

.PHONY: eco-views

eco-views: $(ECO_DIR)/sources.stamp
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    VIEWS_LVS_DATABASE=$(ECO_SIGNOFF_DIR)/decks/database.tsv \
	    VIEWS_SIM_BENCH=$(ECO_SOURCES)/tb/aubisque_tb.sv OWN_DIR=$(ECO_OWN_DIR)
