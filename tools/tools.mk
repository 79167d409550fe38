# ============================================================================
# tools.mk : gatesyn, laypnr, poppy and eqcheck commands
# ============================================================================

SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = eqcheck

comma := ,
empty :=
space := $(empty) $(empty)

# ---- synthesis --------------------------------------------------------------

SYNTH_NETLIST = build/synth/aubisque.v
SYNTH_INPUTS  = tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(PROCMON_LIB)

# $(1) folder, $(2) MODELS, $(3) sources if not the design's, $(4) core
# period if not the constraints' own. A period left in the caller's
# environment never reaches a synthesis that names none.
define synthesize
rm -rf $(1)/stages
mkdir -p $(1)
$(if $(4),CORE_PERIOD=$(4),env -u CORE_PERIOD) SLOW_LIBS="$(SLOW_LIBS)" $(SYNTH) tools/synth.tcl $(1) $(2) $(PROCMON_LIB) $(if $(3),$(3),$(RTL_FILES)) \
    > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log
cat $(1)/summary.txt
endef

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	$(call synthesize,build/synth,5)

build/synth/models%/aubisque.v: $(SYNTH_INPUTS)
	$(call synthesize,build/synth/models$*,$*)

# ---- equivalence ------------------------------------------------------------

EQUIV_SYNTH_VERDICT      = build/eqcheck/synth/verdict.txt
EQUIV_PLACED_VERDICT     = build/eqcheck/placed/verdict.txt
EQUIV_FAULT_VERDICT      = build/eqcheck/fault/verdict.txt
EQUIV_R12_VERDICT        = build/eqcheck/r12_placed/verdict.txt
EQUIV_R13_SYNTH_VERDICT  = build/eqcheck/r13_synth/verdict.txt
EQUIV_R13_PLACED_VERDICT = build/eqcheck/r13_placed/verdict.txt
EQUIV_R14_SYNTH_VERDICT  = build/eqcheck/r14_synth/verdict.txt
EQUIV_R14_PLACED_VERDICT = build/eqcheck/r14_placed/verdict.txt

# eqcheck refuses paths through the build link, so it runs in the real folder
EQUIV_DIR     := $(shell readlink -f build)/eqcheck

# Pads are read as logic from their Liberty functions rather than as boxes,
# so that inputs held at the pads reach the core. Supply pads have no pins
# and are dropped. The stages name the pads as cells, so each stage gets
# the pad models too, or eqcheck leaves the ladder out.
PAD_LIB        = $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
EQUIV_LIBS     = $(filter-out $(PAD_LIB),$(SLOW_LIBS))
EQUIV_LIBERTY  = $(subst $(space),$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS) in/procmon.lib))

# $(1) job, $(2) netlist, $(3) inputs held constant, and optionally $(4) the
# synthesis folder whose stages are proved on the way and $(5) the sources
define prove
rm -rf $(EQUIV_DIR)/$(1)
mkdir -p $(EQUIV_DIR)/$(1)/in
cp $(2) $(EQUIV_DIR)/$(1)/in/aubisque.v
cp -r $(if $(4),$(4),build/synth)/stages $(EQUIV_DIR)/$(1)/in/stages
cp $(PROCMON_LIB) $(EQUIV_DIR)/$(1)/in/procmon.lib

$(SYNTH) models --lib $(PAD_LIB) -o $(EQUIV_DIR)/$(1)/pad_models.v > $(EQUIV_DIR)/$(1)/pads.log 2>&1
cd $(EQUIV_DIR)/$(1) && awk '/^module .*\(\);/ { supply = 1 } \
    { print > (supply ? "in/supplies.v" : "in/pads.v") } /^endmodule/ { supply = 0 }' pad_models.v
for stage in $(EQUIV_DIR)/$(1)/in/stages/*.v; do \
    cat $(EQUIV_DIR)/$(1)/in/pads.v $(EQUIV_DIR)/$(1)/in/supplies.v >> $$stage; done

$(SYNTH) ref --top aubisque --all-boxes $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_DIR)/$(1)/in/procmon.lib) \
    --findings $(EQUIV_DIR)/$(1)/in/reference.findings -o $(EQUIV_DIR)/$(1)/in/reference.v \
    $(EQUIV_DIR)/$(1)/in/pads.v $(EQUIV_DIR)/$(1)/in/supplies.v $(if $(5),$(5),$(RTL_FILES)) \
    > $(EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }

sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@CONSTANTS@|$(3)|" tools/eqcheck.yaml > $(EQUIV_DIR)/$(1)/job.yaml
cd $(EQUIV_DIR)/$(1) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
! grep 'ladder left out' $(EQUIV_DIR)/$(1)/run.log
grep 'Verdict:' $(EQUIV_DIR)/$(1)/run.log | tee $@
endef

build/eqcheck/synth/verdict.txt: $(SYNTH_NETLIST) tools/eqcheck.yaml
	$(call prove,synth,$(SYNTH_NETLIST),{})

# Scan shares the data pads: scan_en and test_mode low select the functional
# paths, so every output is compared
build/eqcheck/placed/verdict.txt: $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml
	$(call prove,placed,$(PLACED_NETLIST),{scan_en: 0$(comma) test_mode: 0})

# Release 1.2's placed netlist against the patched sources and their
# synthesis. The release makes are included after this file, so the
# prerequisites name their paths.
$(EQUIV_R12_VERDICT): build/r12/layout/aubisque_placed.v build/eco/synth/aubisque.v tools/eqcheck.yaml
	$(call prove,r12_placed,$(R12_LAYOUT_DIR)/aubisque_placed.v,{scan_en: 0$(comma) test_mode: 0},$(ECO_DIR)/synth,$(ECO_RTL_FILES))

# The 120 MHz grade's synthesis and its placed netlist against the patched
# sources, each guided by the grade's own synthesis stages
$(EQUIV_R13_SYNTH_VERDICT): build/r13/synth/aubisque.v tools/eqcheck.yaml
	$(call prove,r13_synth,$(R13_SYNTH),{},$(R13_DIR)/synth,$(ECO_RTL_FILES))

$(EQUIV_R13_PLACED_VERDICT): build/r13/layout/aubisque_placed.v build/r13/synth/aubisque.v tools/eqcheck.yaml
	$(call prove,r13_placed,$(R13_LAYOUT_DIR)/aubisque_placed.v,{scan_en: 0$(comma) test_mode: 0},$(R13_DIR)/synth,$(ECO_RTL_FILES))

# Release 1.4's synthesis and placed netlist against its gated sources. The
# clock gates are instantiated in the sources, so both sides hold the same
# gate cells and synthesis needs no hints for them.
$(EQUIV_R14_SYNTH_VERDICT): build/r14/synth/aubisque.v tools/eqcheck.yaml
	$(call prove,r14_synth,$(R14_SYNTH),{},$(R14_DIR)/synth,$(R14_RTL_FILES))

$(EQUIV_R14_PLACED_VERDICT): build/r14/layout/aubisque_placed.v build/r14/synth/aubisque.v tools/eqcheck.yaml
	$(call prove,r14_placed,$(R14_LAYOUT_DIR)/aubisque_placed.v,{scan_en: 0$(comma) test_mode: 0},$(R14_DIR)/synth,$(R14_RTL_FILES))

# The proved job again, with one NAND of the netlist turned into a NOR; the
# check must refuse it
build/eqcheck/fault/verdict.txt: build/eqcheck/synth/verdict.txt
	rm -rf $(EQUIV_DIR)/fault
	cp -r $(EQUIV_DIR)/synth $(EQUIV_DIR)/fault
	line=$$(grep -n '^ *sg13g2_nand2_1 ' $(EQUIV_DIR)/fault/in/aubisque.v | sed -n 100p | cut -d: -f1); \
	sed -i "$${line}s/sg13g2_nand2_1 /sg13g2_nor2_1 /" $(EQUIV_DIR)/fault/in/aubisque.v
	cd $(EQUIV_DIR)/fault && { $(EQUIV) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
	[ $$status -eq 1 ] || { echo "eqcheck-fault: the broken netlist ended with exit $$status, not 1"; exit 1; }
	grep 'Verdict:' $(EQUIV_DIR)/fault/run.log | tee $@

# ---- cell models ------------------------------------------------------------

# Pads and cells from their Liberty functions, for lint and the bench; the
# kit's own pad models have inout pins that Verilator refuses
build/models/cells.v:
	mkdir -p $(@D)
	$(SYNTH) models $(addprefix --lib ,$(filter-out %_bm_bist_slow_1p08V_125C.lib,$(SLOW_LIBS))) -o $@ \
	    > build/models/models.log 2>&1 || { cat build/models/models.log; exit 1; }

# ---- simulation -------------------------------------------------------------

# $(1) log, $(2) plusargs
define simulate
$(SIM) sim --top $(BENCH_TOP) -v build/models/cells.v $(RTL_FILES) $(BENCH_FILES) \
    $(2) +period_ns=$(BENCH_PERIOD) > $(1) 2>&1
endef

# ---- own checks -------------------------------------------------------------

# Benches of the project's own checks. Netlists run from X without cell
# timing. $(1) log, $(2) bench top, $(3) file list, $(4) include folder
define simulate_check
$(SIM) sim -nospecify --threads 4 --top $(2) -f $(3) $(if $(4),-I $(4)) > $(1) 2>&1
endef

# ---- output comparison ------------------------------------------------------

# One bench run of scripts/output_compare.py, which fills in the braces
SIM_COMPARE = $(SIM) sim --threads 1 --top {bench_top} --top {trace_top} -f {files} {plusargs}

# ---- mutant proofs ----------------------------------------------------------

-include tools/mutants.mk
