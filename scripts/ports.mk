# ============================================================================
# ports.mk : port budgets of the released layouts
# ============================================================================

.PHONY: port-budgets port-budgets-fault

# The folder whose layouts and sign-off parasitics are read; a clean
# clone's make signoff leaves them in its own build folder
PORT_BUILD   ?= build
PORT_DIR      = build/port_budgets
PORT_RUN     ?= the layouts and sign-off parasitics in $(PORT_BUILD)
PORT_REPORT   = runs/port_budgets.rst

# Release, layout folder, sign-off folder and core period of each layout
PORT_RELEASES = 1.2:r12/layout:signoff/aubisque-r12:9.708 \
                1.3:r13/layout:signoff/aubisque120:$(R13_PERIOD) \
                1.4:r14/layout:signoff/aubisque-r14:9.708

# $(1) log, $(2) corner, $(3) layout folder, $(4) sign-off folder, $(5)
# period, $(6) constraints
port_budget_run = CORE_PERIOD=$(5) CORNER=$(2) DB=$(PORT_BUILD)/$(3)/final.odb LIBERTY="$(CLOCK_LIBS_$(2))" \
                  SDC=$(6) SPEF=$(PORT_BUILD)/$(4)/parasitics/$(port_spef_$(2)).spef \
                  timeout 600 $(PNR) -exit scripts/port_budgets.tcl > $(1) 2>&1
port_spef_slow = slow_1p08V_125C
port_spef_fast = fast_1p32V_m40C

port-budgets:
	@mkdir -p $(PORT_DIR)
	@failed=0; logs=""; \
	for entry in $(PORT_RELEASES); do \
	    IFS=: read -r release layout signoff period <<< "$$entry"; \
	    $(foreach corner,slow fast,log=$(PORT_DIR)/$${release}_$(corner).log; logs="$$logs $$release:$$log"; \
	        $(call port_budget_run,$$log,$(corner),$$layout,$$signoff,$$period,constraints/func.sdc) || failed=1; \
	        grep '^port_budgets:' $$log || { tail -n 5 $$log; failed=1; };) \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	python3 scripts/port_budgets.py --run "$(PORT_RUN)" --out $(PORT_REPORT) $$logs

# The interface data inputs without their input delays must leave ports
# with no timed path
port-budgets-fault:
	@mkdir -p $(PORT_DIR)/fault $(OWN_DIR)/faults
	sed -e 's|^source $$common/host_data.sdc||' -e 's|^set common .*|set common $(abspath constraints/common)|' \
	    constraints/func.sdc > $(PORT_DIR)/fault/func.sdc
	@$(call expect_failure,port-budgets,( $(call port_budget_run,$(PORT_DIR)/fault/run.log,slow,r14/layout,signoff/aubisque-r14,9.708,$(PORT_DIR)/fault/func.sdc); \
	    status=$$?; cat $(PORT_DIR)/fault/run.log; exit $$status ),has no max path)
