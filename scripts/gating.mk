# ============================================================================
# gating.mk : clock gate savings on release 1.2's workload
# ============================================================================

.PHONY: gating-analysis

GATING_SIGNOFF ?= build/signoff/aubisque-r12
GATING_NETLIST ?= build/r12/layout/final.v
GATING_REPORT  ?= runs/clock_gating_analysis.rst

gating-analysis:
	python3 scripts/gating_analysis.py --instances $(GATING_SIGNOFF)/power/instances.tsv \
	    --activity $(GATING_SIGNOFF)/activity/activity.tcl --netlist $(GATING_NETLIST) \
	    --record $(GATING_SIGNOFF)/report.json --report $(GATING_REPORT)
