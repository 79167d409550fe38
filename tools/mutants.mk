# ============================================================================
# mutants.mk : eqcheck proofs of surviving mutants against the RTL
# ============================================================================

# ---- settings -----------------------------------------------------------------

# eqcheck refuses paths through the build link, so the proofs run in the real folder
MUTANT_DIR          := $(shell readlink -f build)/mutants_s2
MUTANT_PATCH_DIR     = tests/mutants
MUTANT_WALL         ?= 240
MUTANT_THREADS      ?= 4
MUTANT_RESET_CYCLES ?= 16

MUTANT_PROCMON_LIB = $(PROCMON_DIR)/aubisque_procmon_slow_1p08V_125C.lib
MUTANT_LIBS        = $(filter-out $(PAD_LIB),$(SLOW_LIBS)) $(MUTANT_PROCMON_LIB)
MUTANT_LIBERTY     = $(subst $(space),$(comma) ,$(patsubst %,'%',$(MUTANT_LIBS)))

# ---- jobs ---------------------------------------------------------------------

# A job is a patch, optionally with a variant after a dot. Every job starts
# both designs from all three resets held together; the variants hold test
# pins constant from the start, as the specification keeps them static
# within a mode and changes them only inside a full reset.
MUTANT_JOBS = 19_test_scan_out_select.func \
              19_test_scan_out_select.test \
              10_ctx_in_flight_reset \
              10_ctx_in_flight_reset.func \
              11_addr_decision_drop \
              11_addr_decision_drop.func \
              93_model4_range_pipe \
              100_fifo_in_bist_en_reset \
              104_apb_take \
              104_apb_take.func \
              107_addr_weight_address_issue \
              105_model4_b_ren \
              23_weight1_bist_ren

mutant_constants.19_test_scan_out_select.func = {test_mode: 0}
mutant_constants.19_test_scan_out_select.test = {test_mode: 1, mbist_en: 0}
mutant_constants.19_test_scan_out_select.free = {}
mutant_constants.10_ctx_in_flight_reset.func  = {test_mode: 0, scan_en: 0, mbist_en: 0}
mutant_constants.104_apb_take.func            = {test_mode: 0, scan_en: 0, mbist_en: 0}
mutant_constants.11_addr_decision_drop.func   = {test_mode: 0, scan_en: 0, mbist_en: 0}

# Jobs left undecided at the default budget get a longer search
mutant_wall.19_test_scan_out_select.test = 600
mutant_wall.11_addr_decision_drop.func   = 600

mutant_patch = $(firstword $(subst ., ,$(1)))
mutant_constants = $(or $(mutant_constants.$(1)),{})
mutant_wall = $(or $(mutant_wall.$(1)),$(MUTANT_WALL))

# ---- reference of the unchanged RTL ---------------------------------------------

$(MUTANT_DIR)/golden/pads.v:
	mkdir -p $(@D)
	$(SYNTH) models --lib $(PAD_LIB) -o $(@D)/pad_models.v > $(@D)/pads.log 2>&1 || { cat $(@D)/pads.log; exit 1; }
	cd $(@D) && awk '/^module .*\(\);/ { supply = 1 } \
	    { print > (supply ? "supplies.v" : "pads.v") } /^endmodule/ { supply = 0 }' pad_models.v

$(MUTANT_DIR)/golden/golden.v: $(MUTANT_DIR)/golden/pads.v $(RTL_FILES)
	$(SYNTH) ref --top aubisque --all-boxes $(addprefix --lib ,$(MUTANT_LIBS)) \
	    --findings $(@D)/golden.findings -o $@ $(@D)/pads.v $(@D)/supplies.v $(RTL_FILES) \
	    > $(@D)/golden.log 2>&1 || { tail -20 $(@D)/golden.log; exit 1; }

# ---- mutated RTL, synthesized ---------------------------------------------------

# The patch goes onto a copy of rtl/ in the build folder. Registers are kept
# as written, so that the proof pairs them by name where it can.
$(MUTANT_DIR)/synth/%/net.v: $(MUTANT_PATCH_DIR)/%.patch $(MUTANT_DIR)/golden/pads.v $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 -d $(@D) --no-backup-if-mismatch < $< > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cd $(@D) && $(SYNTH) -e 'set_thread_count $(MUTANT_THREADS)' \
	    $(foreach lib,$(SLOW_LIBS) $(abspath $(MUTANT_PROCMON_LIB)),'read_liberty $(lib)') \
	    'read_lef -tech $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef' \
	    'read_lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef' \
	    'set_dont_use {sg13g2_IOPad* sg13g2_sdf*}' \
	    'read_rtl -top aubisque $(RTL_FILES)' \
	    'set_design_rules -same_polarity' \
	    'set_register_policy keep' \
	    'set_keep_registers' \
	    'set_dont_touch [get_cells u_pad_*]' \
	    'synthesize -stages stages' \
	    'write_netlist net.v' > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	for stage in $(@D)/stages/*.v; do cat $(MUTANT_DIR)/golden/pads.v $(MUTANT_DIR)/golden/supplies.v >> $$stage; done

# ---- proofs ---------------------------------------------------------------------

# Exit 0 is a proof, 1 a difference and 2 no answer within the budget. Any
# other end, or a log without a verdict, stops the target.
define mutant_proof
$(MUTANT_DIR)/proof/$(1)/verdict.txt: $(MUTANT_DIR)/synth/$(call mutant_patch,$(1))/net.v $(MUTANT_DIR)/golden/golden.v
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp $(MUTANT_DIR)/golden/golden.v $(MUTANT_DIR)/golden/golden.v.boxes $(MUTANT_DIR)/golden/pads.v $$(@D)/in/
	cp $(MUTANT_DIR)/synth/$(call mutant_patch,$(1))/net.v $$(@D)/in/mutant.v
	cp -r $(MUTANT_DIR)/synth/$(call mutant_patch,$(1))/stages $$(@D)/in/stages
	cp $(MUTANT_PROCMON_LIB) $$(@D)/in/procmon.lib
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/mutant.v', 'in/pads.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: 'aubisque'" \
	    "verilog_design2_top: 'aubisque'" \
	    "liberty_files: [$$(subst $(MUTANT_PROCMON_LIB),in/procmon.lib,$(MUTANT_LIBERTY))]" \
	    "ignored_cells: [sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss]" \
	    "mode: reset" \
	    "reset: {rst_core_n: 0, rst_if_n: 0, presetn: 0}" \
	    "reset_cycles: $(MUTANT_RESET_CYCLES)" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "hints: ['in/stages']" \
	    "clock: ['clk_core', 'clk_if', 'pclk']" \
	    "control_rule: off" \
	    "constants: $(call mutant_constants,$(1))" \
	    "threads: $(MUTANT_THREADS)" \
	    "budget_wall_s: $(call mutant_wall,$(1))" \
	    "trace_vcd: difference.vcd" > $$(@D)/job.yaml
	cd $$(@D) && { timeout $$$$(( $(call mutant_wall,$(1)) + 600 )) $(EQUIV) --config job.yaml > run.log 2>&1 \
	    && status=0 || status=$$$$?; }; \
	verdict=$$$$(grep -m1 -o 'Verdict: .*' $$(@D)/run.log); \
	if [ -z "$$$$verdict" ] || [ $$$$status -gt 2 ]; then \
	    echo "$(1): eqcheck ended with exit $$$$status"; tail -20 $$(@D)/run.log; exit 1; fi; \
	if grep -q 'ladder left out' $$(@D)/run.log; then \
	    echo "$(1): the stages of synthesis were not read"; exit 1; fi; \
	echo "$(1) $$$$verdict" | tee $$@
endef

$(foreach job,$(MUTANT_JOBS) 19_test_scan_out_select.free,$(eval $(call mutant_proof,$(job))))

MUTANT_VERDICTS = $(foreach job,$(MUTANT_JOBS),$(MUTANT_DIR)/proof/$(job)/verdict.txt)

.PHONY: mutant-proofs mutant-proofs-fault
.NOTPARALLEL: mutant-proofs mutant-proofs-fault

mutant-proofs: $(MUTANT_VERDICTS)
	cat $(MUTANT_VERDICTS) | cut -c1-160 | tee $(MUTANT_DIR)/proofs.txt

# With test_mode free the scan tails, tied low at RTL, reach out_data in the
# original only, so the proof must find the difference
mutant-proofs-fault: $(MUTANT_DIR)/proof/19_test_scan_out_select.free/verdict.txt
	@grep -q 'Verdict: NOT-EQUIVALENT' $< || { echo "mutant-proofs-fault: no difference found"; exit 1; }
	@echo "mutant-proofs-fault: the free test_mode shows the difference, as it must"
