# ============================================================================
# r12.mk : release 1.2, release 1.1's logic laid out again on all layers
# ============================================================================

# The layout stages of release 1.0 run on release 1.1's synthesized netlist,
# with the settings of flow/r12.tcl, into a folder of their own.
R12_DIR        = build/r12
R12_LAYOUT_DIR = $(R12_DIR)/layout
R12_SETTINGS   = flow/r12.tcl
R12_ROUTED     ?= 5_trim
R12_MAKE       = $(MAKE) --no-print-directory LAYOUT_DIR=$(R12_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_SYNTH) \
                 LAYOUT_SETTINGS=$(R12_SETTINGS) ROUTED_STAGE=$(R12_ROUTED)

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
