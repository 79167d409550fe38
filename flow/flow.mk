# ============================================================================
# flow.mk : layout stages from netlist to final design
# ============================================================================

PNR            ?= openroad
VIEWER         ?= openroad
LAYOUT_THREADS ?= 8

LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/aubisque.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_PADS    ?= doc/pads.csv
PROCMON_DIR    ?= build/procmon
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLACED_NETLIST ?= $(LAYOUT_DIR)/aubisque_placed.v
# A later release's settings files, read in order after flow/config.tcl
# (none for release 1.0), and the stage whose routed database the repair
# rounds start from: 5_trim where the SRAM clock leads are set again after
# routing
LAYOUT_SETTINGS ?=
ROUTED_STAGE   ?= 5_route
# The stage that the final one starts from: 7_hold where a round of hold
# repair runs on the parasitics that sign-off extracts from 6_eco, with the
# sign-off configuration named here
FINISH_STAGE   ?= 6_eco
HOLD_SIGNOFF   ?=
# Settings of that sign-off run, such as the layout folder of a trial
HOLD_SIGNOFF_DEFINES ?=
# Set to write each routed net's wires from a point already reached, in the
# DEFs that sign-off reads
ORDER_ROUTES   ?=
ORDER_SCRIPT    = $(if $(ORDER_ROUTES),flow/order_routes.py)

PROCMON_SIDE   := $(shell printf 'source flow/config.tcl\nputs [expr {round($$core_side * sqrt($$keepout_fraction))}]\n' | tclsh)
PROCMON_VIEWS  := $(PROCMON_DIR)/aubisque_procmon.lef \
                  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PROCMON_DIR)/aubisque_procmon_$(corner).lib)

LAYOUT_ENV      = NETLIST=$(LAYOUT_NETLIST) SDC_FUNC=$(LAYOUT_SDC) PADS_CSV=$(LAYOUT_PADS) \
                  PROCMON_DIR=$(PROCMON_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
                  LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)" \
                  ROUTED_DB=$(LAYOUT_DIR)/$(ROUTED_STAGE).odb FINISH_DB=$(LAYOUT_DIR)/$(FINISH_STAGE).odb \
                  HOLD_PARASITICS=$(LAYOUT_DIR)/6_eco_parasitics/parasitics
FLOW_COMMON     = flow/config.tcl flow/setup.tcl $(LAYOUT_SETTINGS)

.PHONY: floorplan pdn place cts spares route trim eco hold finish layout picture \
        check-floorplan check-floorplan-fault place-faults

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
place:     $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/aubisque_placed.png
spares:    $(LAYOUT_DIR)/3_spares.odb
cts:       $(LAYOUT_DIR)/4_cts.odb
route:     $(LAYOUT_DIR)/5_route.odb
trim:      $(LAYOUT_DIR)/5_trim.odb
eco:       $(LAYOUT_DIR)/6_eco.odb
hold:      $(LAYOUT_DIR)/7_hold.odb
finish:    $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/aubisque_final.png
layout:    finish
picture:   $(LAYOUT_DIR)/aubisque_placed.png $(LAYOUT_DIR)/aubisque_final.png

# ---- stage runner ----------------------------------------------------------

# Runs one stage script with a tool, keeps its log and appends its run time.
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(3)"
	@start=$$(date +%s); status=0; \
	$(LAYOUT_ENV) $(1) -exit $(2) > $(LAYOUT_DIR)/$(3).log 2>&1 || status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -n 40 $(LAYOUT_DIR)/$(3).log; exit $$status; fi
endef

# ---- placeholder views -----------------------------------------------------

# The views follow the keep-out side alone: the stamp changes only with it,
# so other edits of the configuration leave them and the synthesis alone.
$(PROCMON_DIR)/side.txt: FORCE
	@mkdir -p $(@D)
	@echo $(PROCMON_SIDE) | cmp -s - $@ || echo $(PROCMON_SIDE) > $@

$(PROCMON_VIEWS) &: $(wildcard views/procmon_views.py) $(PROCMON_DIR)/side.txt
	python3 views/procmon_views.py --side $(PROCMON_SIDE) --out $(PROCMON_DIR)

FORCE:

# ---- stages ----------------------------------------------------------------

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: \
    flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_PADS) $(PROCMON_VIEWS)
	$(call run_stage,$(PNR),flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.def &: \
    $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,$(PNR),flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/aubisque_placed.v $(LAYOUT_DIR)/scan_chains.txt &: \
    $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(LAYOUT_SDC)
	$(call run_stage,$(PNR),flow/place.tcl,3_place)

# Each stage after placement starts from the database of the one before,
# and all of them read every mode's constraints.
FLOW_TIMED      = $(FLOW_COMMON) flow/checks.tcl flow/timing.tcl flow/leads.tcl $(SDC_FILES)

$(LAYOUT_DIR)/3_spares.odb $(LAYOUT_DIR)/3_spares.def $(LAYOUT_DIR)/spare_clusters.csv &: \
    $(LAYOUT_DIR)/3_place.odb flow/spares.tcl $(FLOW_TIMED)
	$(call run_stage,$(PNR),flow/spares.tcl,3_spares)

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: \
    $(LAYOUT_DIR)/3_spares.odb flow/cts.tcl flow/scan.tcl $(FLOW_TIMED)
	$(call run_stage,$(PNR),flow/cts.tcl,4_cts)

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: \
    $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(FLOW_TIMED)
	$(call run_stage,$(PNR),flow/route.tcl,5_route)

$(LAYOUT_DIR)/5_trim.odb $(LAYOUT_DIR)/5_trim.def &: \
    $(LAYOUT_DIR)/5_route.odb flow/trim.tcl $(FLOW_TIMED)
	$(call run_stage,$(PNR),flow/trim.tcl,5_trim)

$(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.def &: \
    $(LAYOUT_DIR)/$(ROUTED_STAGE).odb flow/eco.tcl $(FLOW_TIMED) $(ORDER_SCRIPT)
	$(call run_stage,$(PNR),flow/eco.tcl,6_eco)
	$(if $(ORDER_ROUTES),python3 $(ORDER_SCRIPT) $(LAYOUT_DIR)/6_eco.def)

$(LAYOUT_DIR)/7_hold.odb $(LAYOUT_DIR)/7_hold.def &: $(LAYOUT_DIR)/6_eco.odb flow/hold.tcl $(FLOW_TIMED)
	@test -n "$(HOLD_SIGNOFF)" || { echo "layout: 7_hold needs HOLD_SIGNOFF"; exit 1; }
	signoff run $(HOLD_SIGNOFF) --only parasitics -D stage=6_eco $(HOLD_SIGNOFF_DEFINES) --out $(LAYOUT_DIR)/6_eco_parasitics \
	    > $(LAYOUT_DIR)/6_eco_parasitics.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/6_eco_parasitics.log; exit 1; }
	$(call run_stage,$(PNR),flow/hold.tcl,7_hold)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_logic.v \
    $(LAYOUT_DIR)/final_timing.rpt &: $(LAYOUT_DIR)/$(FINISH_STAGE).odb flow/finish.tcl $(FLOW_TIMED) $(ORDER_SCRIPT)
	$(call run_stage,$(PNR),flow/finish.tcl,final)
	$(if $(ORDER_ROUTES),python3 $(ORDER_SCRIPT) $(LAYOUT_DIR)/final.def)

# The router's database cannot be opened by the viewer, so the pictures are
# drawn from the DEF.
$(LAYOUT_DIR)/aubisque_placed.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl flow/setup.tcl
	$(call run_stage,DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER),flow/picture.tcl,picture)

$(LAYOUT_DIR)/aubisque_final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/setup.tcl
	$(call run_stage,DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER),flow/picture.tcl,picture_final)

# ---- SRAM branch taps --------------------------------------------------------

# The taps that the tree stage weighs for each SRAM clock branch, from the
# database that the stage starts from; the run stops ahead of placement and
# writes no database.
.PHONY: branch-taps
branch-taps: $(LAYOUT_DIR)/3_spares.odb
	@$(LAYOUT_ENV) $(PNR) -exit scripts/branch_taps.tcl > $(LAYOUT_DIR)/branch_taps.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/branch_taps.log; exit 1; }
	@grep -E '^(branch_taps|cts):' $(LAYOUT_DIR)/branch_taps.log

# ---- floorplan check -------------------------------------------------------

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --flow flow --pads $(LAYOUT_PADS) \
                  --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) --procmon $(PROCMON_DIR)

check-floorplan: $(LAYOUT_DIR)/3_place.def
	$(CHECK_FLOORPLAN) --def $<

# A copy with an SRAM moved into the keep-out must fail the check.
check-floorplan-fault: $(LAYOUT_DIR)/3_place.def
	$(CHECK_FLOORPLAN) --plant-fault $< $(LAYOUT_DIR)/fault_keepout.def
	@if $(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/fault_keepout.def; then \
	  echo "check-floorplan-fault: the broken layout passed"; exit 1; \
	else \
	  echo "check-floorplan-fault: the broken layout failed, as it must"; \
	fi

# ---- stage checks on broken inputs ------------------------------------------

# Each broken input must stop the placement stage: a constraint naming a
# missing port, a clock left out (unconstrained endpoints), a cell without
# supply and a macro outside the core. The missing budget drops the
# interface data budgets, which leaves their registers unconstrained.
FAULT_DIR = build/layout_fault

$(FAULT_DIR)/missing_port.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed 's|^source $$common/crossings.sdc|&\nset_false_path -to [get_ports no_such_port]|' $< > $@
	sed -i 's|^set common .*|set common [file join [pwd] constraints common]|' $@

$(FAULT_DIR)/missing_budget.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed 's|^set common .*|set common [file join [pwd] constraints common]|' $< > $@
	sed -i '/^source $$common\/host_data.sdc/d' $@

place-faults: $(LAYOUT_DIR)/2_pdn.odb $(FAULT_DIR)/missing_port.sdc $(FAULT_DIR)/missing_budget.sdc
	@for fault in missing_port missing_budget supply macro; do \
	  dir=$(FAULT_DIR)/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  sdc=$(LAYOUT_SDC); \
	  case $$fault in \
	    missing_*) sdc=$(FAULT_DIR)/$$fault.sdc; cp $(LAYOUT_DIR)/2_pdn.odb $$dir/ ;; \
	    *) FAULT=$$fault FAULT_IN=$(LAYOUT_DIR)/2_pdn.odb FAULT_OUT=$$dir/2_pdn.odb \
	         $(PNR) -exit scripts/plant_layout_fault.tcl > $$dir/plant.log 2>&1 || { cat $$dir/plant.log; exit 1; } ;; \
	  esac; \
	  if $(LAYOUT_ENV) LAYOUT_DIR=$$dir SDC_FUNC=$$sdc $(PNR) -exit flow/place.tcl > $$dir/3_place.log 2>&1; then \
	    echo "place-faults: $$fault passed the placement stage"; exit 1; \
	  fi; \
	  echo "place-faults: $$fault stopped the stage: $$(grep -m1 'checks:.*\(unconstrained\|not exist\|unconnected\|illegal\)' $$dir/3_place.log)"; \
	done

# ============================================================================
# GDS and trial DRC
# ============================================================================

KIT_KLAYOUT   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FINAL_DEF     = $(LAYOUT_DIR)/final.def
FINAL_GDS     = $(LAYOUT_DIR)/final.gds
DRC_TRIAL_DIR = $(LAYOUT_DIR)/drc_trial
DRC_PARTS    ?= 8

.PHONY: gds drc-trial

gds: $(FINAL_GDS)

# The GDS steps follow a stamp of the routed DEF's contents rather than the
# DEF itself, or make would rerun every layout stage that is older than its
# scripts. A missing DEF stops them, even where older GDS files stand.
DEF_STAMP     = $(LAYOUT_DIR)/final_def.md5

$(DEF_STAMP): FORCE
	@test -f $(FINAL_DEF) || { echo "gds: $(FINAL_DEF) is missing; run the layout first"; exit 1; }
	@md5sum $(FINAL_DEF) | cmp -s - $@ || md5sum $(FINAL_DEF) > $@

# Runs one step, keeps its log, appends its run time and shows the log's end.
define gds_step
	@mkdir -p $(LAYOUT_DIR)
	@echo "gds: $(1)"
	@start=$$(date +%s); status=0; \
	{ $(2); } > $(LAYOUT_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/runtimes.txt; \
	tail -n 16 $(LAYOUT_DIR)/$(1).log; exit $$status
endef

# The kit's generator draws the ring just inside a die outline that starts
# at the origin; the stream step checks that the two agree.
$(LAYOUT_DIR)/sealring.gds: $(DEF_STAMP)
	@read -r width height <<< "$$(awk '/^UNITS DISTANCE/ {unit = $$4} \
	    /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' $(FINAL_DEF))"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$width -rd height=$$height -rd output=$(abspath $@) > $(LAYOUT_DIR)/sealring.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/sealring.log; exit 1; }

$(LAYOUT_DIR)/stream.gds: $(DEF_STAMP) $(LAYOUT_DIR)/sealring.gds flow/stream.py $(PROCMON_VIEWS)
	$(call gds_step,stream,python3 flow/stream.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) \
	    --procmon $(PROCMON_DIR) --sealring $(LAYOUT_DIR)/sealring.gds --out $@ --report $(LAYOUT_DIR)/gds_cells.txt)

$(FINAL_GDS): $(LAYOUT_DIR)/stream.gds flow/fill.py
	$(call gds_step,fill,python3 flow/fill.py --gds $< --out $@ --report $(LAYOUT_DIR)/gds_density.txt --threads 4)

# The kit's deck with density, without its extra rules. The deck exits 1 on
# any marker, so the counts decide; they fail on a run that did not finish.
drc-trial: $(FINAL_GDS)
	rm -rf $(DRC_TRIAL_DIR)
	$(call gds_step,drc_trial,python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=aubisque \
	    --mp=$(DRC_PARTS) --density_thr=1 --disable_extra_rules --run_dir=$(abspath $(DRC_TRIAL_DIR)) || true)
	python3 flow/drc_counts.py --run $(DRC_TRIAL_DIR) --gds $< --out $(LAYOUT_DIR)/drc_trial.txt
