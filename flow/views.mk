# ============================================================================
# views.mk : hand-off views of the routed chip and their read-back
# ============================================================================

include tools/views.mk

LAYOUT_DIR      ?= build/layout
VIEWS_DIR       ?= build/views
VIEWS_FAULT_DIR ?= $(VIEWS_DIR)_fault
VIEWS_THREADS   ?= 4
VIEWS_TIMEOUT   ?= 900
VIEWS_OPENROAD  ?= openroad
VIEWS_STA       ?= sta
VIEWS_RC_RULES  ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Nominal parasitics of an earlier extraction to compare with, if any
VIEWS_SPEF_REFERENCE ?=
VIEWS_SAMPLE_NETS    ?= clk_core

# Sign-off's LVS compares the GDS with this dump of its own database, so
# the read-back needs a sign-off run of the same layout. The view has no
# bond pads, and the check does not require the supply pins of the core
# fill cells, which hold no devices. Both are left out on both sides.
VIEWS_LVS_DATABASE   ?= build/signoff/aubisque/decks/database.tsv
VIEWS_LVS_SKIP       ?= bondpad_70x70|sg13g2_fill_[12]

VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
VIEWS_MODES     = func shift bist
VIEWS_LAYOUT    = $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.gds scan_chains.txt)

# Corners of the timing models, with the parasitics of each
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_typ  = typ_1p20V_25C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_RC_slow     = max
VIEWS_RC_typ      = nom
VIEWS_RC_fast     = min
VIEWS_LIBS_slow   = $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ    = $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast   = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

VIEWS_LEFS      = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PROCMON_DIR)/aubisque_procmon.lef

VIEWS_FILES     = $(addprefix $(VIEWS_DIR)/aubisque,.gds .v _lvs.v _max.spef _nom.spef _min.spef \
                  $(VIEWS_MODES:%=_%.sdc) .lef $(foreach corner,slow typ fast,_$(VIEWS_CORNER_$(corner)).lib) \
                  _pinout.csv _pinout.rst _scan.txt)

.PHONY: views views-readback views-sim views-fault views-sim-fault views-lvs-fault

# ---- steps -------------------------------------------------------------------

# Runs one build step, keeps its log and stops on a failure. $(1) step,
# $(2) command
define views_step
@echo "views: $(1)"
@start=$$(date +%s); status=0; \
{ $(2); } > $(VIEWS_WORK)/build_$(1).log 2>&1 || status=$$?; \
echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(VIEWS_WORK)/runtimes.txt; \
if [ $$status -ne 0 ]; then tail -n 20 $(VIEWS_WORK)/build_$(1).log; exit $$status; fi
endef

# Runs one read-back and records its exit; the summary judges them all.
# $(1) read-back, $(2) tool, $(3) command with its environment
define views_read
@start=$$(date +%s); status=0; \
timeout $(VIEWS_TIMEOUT) env $(3) > $(VIEWS_WORK)/read_$(1).log 2>&1 || status=$$?; \
echo "$(1) $(2) $$status $$(( $$(date +%s) - start )) $(VIEWS_WORK)/read_$(1).log" >> $(VIEWS_WORK)/status.txt; \
echo "views: read back $(1) with $(2), exit $$status"
endef

VIEWS_PNR_ENV = LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
                PROCMON_DIR=$(PROCMON_DIR) THREADS=$(VIEWS_THREADS)

# ============================================================================
# Views
# ============================================================================

# The snapshot is read as it stands; views never rebuild the layout. Board
# drivers name the slow library, so the timing models' constraints are a
# copy without them.
define views_build
@for input in $(VIEWS_LAYOUT); do \
    [ -s $$input ] || { echo "views: $$input is missing; run the layout and gds first"; exit 1; }; \
done
rm -rf $(VIEWS_DIR)
mkdir -p $(VIEWS_WORK)

$(call views_step,export,$(VIEWS_PNR_ENV) WORK_DIR=$(VIEWS_WORK) RC_RULES=$(VIEWS_RC_RULES) SDC_DIR=constraints \
    $(PNR) -exit flow/views_export.tcl)

$(call views_step,gds,cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/aubisque.gds)

$(call views_step,constraints,cp -r constraints $(VIEWS_WORK)/constraints && \
    find $(VIEWS_WORK)/constraints -name '*.sdc' -exec sed -i '/^\s*set_driving_cell/d' {} + && \
    ! grep -rlE '^\s*set_driving_cell' $(VIEWS_WORK)/constraints)

$(foreach corner,slow typ fast,$(call views_step,liberty_$(corner),$(VIEWS_PNR_ENV) CORNER=$(corner) \
    LIBERTY="$(VIEWS_LIBS_$(corner))" SDC_DIR=$(VIEWS_WORK)/constraints \
    SPEF=$(VIEWS_DIR)/aubisque_$(VIEWS_RC_$(corner)).spef \
    MODEL=$(VIEWS_DIR)/aubisque_$(VIEWS_CORNER_$(corner)).lib $(PNR) -exit flow/views_liberty.tcl)
)

$(call views_step,pinout,python3 scripts/pinout.py --def $(LAYOUT_DIR)/final.def \
    --csv $(VIEWS_DIR)/aubisque_pinout.csv --rst $(VIEWS_DIR)/aubisque_pinout.rst)

$(call views_step,scan,python3 scripts/scan_description.py --netlist $(VIEWS_DIR)/aubisque.v \
    --liberty $(VIEWS_LIBS_typ) --out $(VIEWS_DIR)/aubisque_scan.txt)
endef

# ============================================================================
# Read-back
# ============================================================================

VIEWS_CHECK = python3 scripts/views_readback.py

define views_check
@for view in $(VIEWS_FILES); do [ -s $$view ] || echo "views: $$view is missing or empty"; done
@mkdir -p $(VIEWS_WORK)
@rm -f $(VIEWS_WORK)/status.txt

$(call views_read,gds,klayout,$(VIEWS_CHECK) gds --gds $(VIEWS_DIR)/aubisque.gds --top $(TOP) \
    --expect $(SRAMS) 'sg13g2_IOPad\w+' bondpad_70x70 aubisque_procmon '(?i).*seal.*')

$(call views_read,netlist_sim,simulator,$(call views_compile,$(VIEWS_DIR)/aubisque.v))

$(call views_read,netlist_bench,simulator,$(VIEWS_MAKE) views-sim VIEWS_SIM_NETLIST=$(VIEWS_DIR)/aubisque.v \
    VIEWS_SIM_DIR=$(VIEWS_WORK)/bench)

$(call views_read,netlist_lvs,openroad,VIEW=lvs LEFS="$(VIEWS_LEFS)" LIBERTY="$(VIEWS_LIBS_typ)" \
    NETLIST=$(VIEWS_DIR)/aubisque_lvs.v $(VIEWS_OPENROAD) -no_splash -exit scripts/views_readback.tcl)

$(call views_read,lvs_database,python,$(VIEWS_CHECK) lvs --netlist $(VIEWS_DIR)/aubisque_lvs.v \
    --database $(VIEWS_LVS_DATABASE) --skip '$(VIEWS_LVS_SKIP)')

$(foreach corner,slow typ fast,$(call views_read,spef_$(VIEWS_RC_$(corner)),sta,VIEW=spef \
    LIBERTY="$(VIEWS_LIBS_$(corner))" NETLIST=$(VIEWS_WORK)/aubisque_timing.v \
    SPEF=$(VIEWS_DIR)/aubisque_$(VIEWS_RC_$(corner)).spef SAMPLE_NETS="$(VIEWS_SAMPLE_NETS)" \
    $(VIEWS_STA) -no_splash -exit scripts/views_readback.tcl)
)

$(call views_read,spef_scale,python,$(VIEWS_CHECK) spef --nom $(VIEWS_DIR)/aubisque_nom.spef \
    --max $(VIEWS_DIR)/aubisque_max.spef --min $(VIEWS_DIR)/aubisque_min.spef \
    $(if $(VIEWS_SPEF_REFERENCE),--reference $(VIEWS_SPEF_REFERENCE)))

$(foreach mode,$(VIEWS_MODES),$(foreach source,written source,$(call views_read,sdc_$(mode)_$(source),sta,VIEW=sdc \
    LIBERTY="$(VIEWS_LIBS_slow)" NETLIST=$(VIEWS_WORK)/aubisque_timing.v SPEF=$(VIEWS_DIR)/aubisque_max.spef \
    SDC=$(if $(filter written,$(source)),$(VIEWS_DIR)/aubisque_$(mode).sdc,constraints/$(mode).sdc) \
    ENDPOINTS=$(VIEWS_WORK)/sdc_$(mode)_$(source).endpoints $(VIEWS_STA) -no_splash -exit scripts/views_readback.tcl)
)
$(call views_read,sdc_$(mode)_endpoints,python,$(VIEWS_CHECK) endpoints \
    --written $(VIEWS_WORK)/sdc_$(mode)_written.endpoints --source $(VIEWS_WORK)/sdc_$(mode)_source.endpoints)
)

$(call views_read,lef,openroad,VIEW=lef LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEWS_DIR)/aubisque.lef" \
    $(VIEWS_OPENROAD) -no_splash -exit scripts/views_readback.tcl)

$(foreach corner,slow typ fast,$(call views_read,liberty_$(corner),sta,VIEW=liberty CORNER=$(corner) \
    MODEL=$(VIEWS_DIR)/aubisque_$(VIEWS_CORNER_$(corner)).lib HARNESS=$(VIEWS_WORK)/harness_$(corner).v \
    $(VIEWS_STA) -no_splash -exit scripts/views_readback.tcl)
)

$(call views_read,pinout,python,$(VIEWS_CHECK) pinout --pinout $(VIEWS_DIR)/aubisque_pinout.csv --pads doc/pads.csv)

$(call views_read,scan,python,$(VIEWS_CHECK) scan --description $(VIEWS_DIR)/aubisque_scan.txt \
    --chains $(LAYOUT_DIR)/scan_chains.txt)

$(VIEWS_CHECK) summary --status $(VIEWS_WORK)/status.txt --plain netlist_sim --views $(VIEWS_FILES) --out $(VIEWS_WORK)/summary.txt
endef

views:
	$(views_build)
	$(views_check)

views-readback:
	$(views_check)

# ---- bench on the simulation netlist -------------------------------------------

VIEWS_SIM_NETLIST ?= $(VIEWS_DIR)/aubisque.v
VIEWS_SIM_DIR     ?= $(VIEWS_WORK)/bench
VIEWS_SIM_TEST    ?= +test=apb +seed=9
VIEWS_SIM_BENCH   ?= $(filter %_tb.sv,$(BENCH_FILES))

# The APB case codes one reference case besides its register checks. The
# kit's cell models run without timing from X, as in reset-xcheck.
views-sim:
	@[ -s $(VIEWS_SIM_NETLIST) ] || { echo "views-sim: $(VIEWS_SIM_NETLIST) is missing or empty"; exit 1; }
	@mkdir -p $(VIEWS_SIM_DIR)
	@printf '%s\n' $(KIT_MODELS) $(MACRO_MODELS) $(VIEWS_SIM_NETLIST) $(VIEWS_SIM_BENCH) \
	    $(VIEWS_SIM_TEST) +period_ns=$(BENCH_PERIOD) > $(VIEWS_SIM_DIR)/files.f
	@start=$$(date +%s); status=0; \
	timeout $(VIEWS_TIMEOUT) $(call simulate_check,$(VIEWS_SIM_DIR)/run.log,$(BENCH_TOP),$(VIEWS_SIM_DIR)/files.f,) \
	    || status=$$?; \
	result=$$(grep '^BENCH ' $(VIEWS_SIM_DIR)/run.log | tail -n 1); \
	echo "readback: netlist $(VIEWS_SIM_NETLIST)"; \
	echo "readback: bench $(VIEWS_SIM_TEST), exit $$status in $$(( $$(date +%s) - start )) s"; \
	echo "readback: result $${result:-none}"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(VIEWS_SIM_DIR)/run.log)" != "BENCH PASS" ] \
	    || grep -q '^BENCH FAIL' $(VIEWS_SIM_DIR)/run.log; then \
	    echo "views-sim: the run did not end in BENCH PASS"; tail -n 5 $(VIEWS_SIM_DIR)/run.log; exit 1; \
	fi; \
	echo "readback: done"

# ---- failure demonstration -----------------------------------------------------

# A copy of the built views whose maximum-corner SPEF is cut off halfway,
# and a copy of the layout with one core net's wiring removed, which the
# extraction must refuse
views-fault:
	@[ -s $(VIEWS_DIR)/aubisque_max.spef ] || { echo "views-fault: build the views first"; exit 1; }
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)/work
	cp $(VIEWS_FILES) $(VIEWS_FAULT_DIR)/
	cp $(VIEWS_WORK)/aubisque_timing.v $(VIEWS_FAULT_DIR)/work/
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/aubisque_max.spef) / 2 )) $(VIEWS_DIR)/aubisque_max.spef \
	    > $(VIEWS_FAULT_DIR)/aubisque_max.spef
	@$(call expect_failure,views-spef-cut,$(VIEWS_MAKE) views-readback VIEWS_DIR=$(VIEWS_FAULT_DIR),FAULT spef_max)
	@mkdir -p $(VIEWS_FAULT_DIR)/layout $(VIEWS_FAULT_DIR)/export/work
	@FAULT_IN=$(LAYOUT_DIR)/final.odb FAULT_OUT=$(VIEWS_FAULT_DIR)/layout/final.odb \
	    $(PNR) -exit scripts/plant_open_net.tcl > $(VIEWS_FAULT_DIR)/layout/plant.log 2>&1 \
	    || { tail -n 5 $(VIEWS_FAULT_DIR)/layout/plant.log; exit 1; }
	@$(call expect_failure,views-net-open,env $(VIEWS_PNR_ENV) LAYOUT_DIR=$(VIEWS_FAULT_DIR)/layout \
	    VIEWS_DIR=$(VIEWS_FAULT_DIR)/export WORK_DIR=$(VIEWS_FAULT_DIR)/export/work RC_RULES=$(VIEWS_RC_RULES) \
	    SDC_DIR=constraints $(PNR) -exit flow/views_export.tcl,which is no port)

# The simulation netlist with its 100th NAND turned into a NOR, the gate
# that equiv-fault breaks
views-sim-fault:
	@[ -s $(VIEWS_DIR)/aubisque.v ] || { echo "views-sim-fault: build the views first"; exit 1; }
	@mkdir -p $(VIEWS_FAULT_DIR)/bench
	@line=$$(grep -n '^ *sg13g2_nand2_1 ' $(VIEWS_DIR)/aubisque.v | sed -n 100p | cut -d: -f1); \
	[ -n "$$line" ] || { echo "views-sim-fault: the netlist has fewer than 100 NANDs"; exit 1; }; \
	sed "$${line}s/sg13g2_nand2_1 /sg13g2_nor2_1 /" $(VIEWS_DIR)/aubisque.v > $(VIEWS_FAULT_DIR)/bench/aubisque.v
	@$(call expect_failure,views-sim-gate,$(VIEWS_MAKE) views-sim VIEWS_SIM_NETLIST=$(VIEWS_FAULT_DIR)/bench/aubisque.v \
	    VIEWS_SIM_DIR=$(VIEWS_FAULT_DIR)/bench,failed checks)

# A copy of the LVS netlist with the output of its 100th NAND moved onto VSS
views-lvs-fault:
	@[ -s $(VIEWS_DIR)/aubisque_lvs.v ] || { echo "views-lvs-fault: build the views first"; exit 1; }
	@mkdir -p $(VIEWS_FAULT_DIR)/lvs
	@line=$$(grep -n '^ *sg13g2_nand2_1 ' $(VIEWS_DIR)/aubisque_lvs.v | sed -n 100p | cut -d: -f1); \
	[ -n "$$line" ] || { echo "views-lvs-fault: the netlist has fewer than 100 NANDs"; exit 1; }; \
	sed -E "$${line}s/\(\.Y\([^()]*\)/(.Y(VSS)/" $(VIEWS_DIR)/aubisque_lvs.v > $(VIEWS_FAULT_DIR)/lvs/aubisque_lvs.v
	@! cmp -s $(VIEWS_DIR)/aubisque_lvs.v $(VIEWS_FAULT_DIR)/lvs/aubisque_lvs.v \
	    || { echo "views-lvs-fault: the copy is unchanged"; exit 1; }
	@$(call expect_failure,views-lvs-pin,$(VIEWS_CHECK) lvs --netlist $(VIEWS_FAULT_DIR)/lvs/aubisque_lvs.v \
	    --database $(VIEWS_LVS_DATABASE) --skip '$(VIEWS_LVS_SKIP)',in the view only)
