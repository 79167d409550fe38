# ============================================================================
# layout_targets.mk : layout targets of a final layout
# ============================================================================

.PHONY: layout-targets layout-targets-fault

TARGETS_DIR     ?= build/r12/layout
TARGETS_ECO_DIR ?= build/eco/layout
TARGETS_OUT     ?= build/layout_targets

# Hold buffers and standard cells, no fill or decap, of release 1.2; the
# grade sets its own
TARGETS_HOLD_MAX  ?= 1500
TARGETS_CELLS_MAX ?= 33500

LAYOUT_TARGETS   = python3 scripts/layout_targets.py --overflow-max 10 --fill-max 100 --hold-max $(TARGETS_HOLD_MAX) \
                   --cells-max $(TARGETS_CELLS_MAX) --chain-count 8 --chain-spread-max 0.10 --outside-max 0 \
                   --used-clusters-max 0 --spare-reach 150

# $(1) layout folder, $(2) route log
layout_targets_run = $(LAYOUT_TARGETS) --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) --procmon $(PROCMON_DIR) \
                     --def $(1)/final.def --route-log $(2) --chains $(1)/scan_chains.txt \
                     --spares $(1)/spare_clusters.csv

# A release's misses with a row in signoff/pending are printed as open
TARGETS_RELEASE ?= r12

layout-targets:
	$(call layout_targets_run,$(TARGETS_DIR),$(TARGETS_DIR)/5_route.log) --pending signoff/pending --release $(TARGETS_RELEASE)

# ---- faults -------------------------------------------------------------------

# Release 1.1 put two spare flops to use outside the chains, in three
# clusters. The route log's last overflow report, and the congestion total
# where it closes the same route, are raised to 40 tracks.
layout-targets-fault: OWN_DIR = $(TARGETS_OUT)
layout-targets-fault:
	@mkdir -p $(TARGETS_OUT)/faults
	@awk 'NR == FNR { if (/GRT-[0-9]+\].* [0-9]+ tracks/) report = FNR; if (/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/) total = FNR; next } \
	    FNR == report { sub(/[0-9]+ tracks/, "40 tracks") } \
	    FNR == total && total > report { sub(/[0-9]+$$/, "40") } { print }' \
	    $(TARGETS_DIR)/5_route.log $(TARGETS_DIR)/5_route.log > $(TARGETS_OUT)/faults/route-40.log
	@$(call expect_failure,eco-scan,$(call layout_targets_run,$(TARGETS_ECO_DIR),\
	    $(TARGETS_ECO_DIR)/5_route.log),FAIL  flops outside the scan chains: [1-9][0-9]* of)
	@$(call expect_failure,eco-spares,$(call layout_targets_run,$(TARGETS_ECO_DIR),\
	    $(TARGETS_ECO_DIR)/5_route.log),FAIL  spare clusters with every cell unused: [0-9]* of)
	@$(call expect_failure,overflow-40,$(call layout_targets_run,$(TARGETS_DIR),\
	    $(TARGETS_OUT)/faults/route-40.log),FAIL  final overflow: 40 tracks)
