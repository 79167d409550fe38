# ============================================================================
# testability.mk : SCOAP testability measures of the final netlist
# ============================================================================

.PHONY: testability testability-fault

TESTABILITY_DIR     ?= build/testability
TESTABILITY_NETLIST ?= $(LAYOUT_DIR)/final_logic.v
TESTABILITY_REPORT  ?= $(TESTABILITY_DIR)/report.txt

# The worst net of the layout of commit e3baeb0 sits at CO 14,404, in the
# mixer's dot product, so the bound flags a cone half again as hard
TESTABILITY_CO_MAX  ?= 20000

# Nets that test_mode = 1 leaves unobservable by design: the port inputs
# gated off while the ports are closed, and the pwdata bits that no register
# takes
TESTABILITY_WAIVE    = in_valid=test-mode-gate in_sor=test-mode-gate in_eob=test-mode-gate \
                       out_ready=test-mode-gate \
                       $(foreach bit,1 2 3 4 5 6 7,pwdata[$(bit)]=unused)

TESTABILITY_LIBS     = --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       --pads $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
                       --sram $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                       --monitor $(PROCMON_DIR)/aubisque_procmon_typ_1p20V_25C.lib

# $(1) netlist, $(2) report
testability_run = timeout 300 python3 scripts/testability.py --netlist $(1) $(TESTABILITY_LIBS) \
                  --spares $(LAYOUT_DIR)/spare_clusters.csv --co-max $(TESTABILITY_CO_MAX) \
                  --waive $(foreach waiver,$(TESTABILITY_WAIVE),'$(waiver)') --report $(2)

testability:
	@mkdir -p $(dir $(TESTABILITY_REPORT))
	$(call testability_run,$(TESTABILITY_NETLIST),$(TESTABILITY_REPORT))

# A gate whose output drives nothing, a cell without a Liberty view, and a
# netlist with no cells, each in a copy of the final netlist
testability-fault: OWN_DIR = $(TESTABILITY_DIR)
testability-fault:
	@mkdir -p $(TESTABILITY_DIR)/faults
	@net=$$(grep -m1 -o '\.X(net[0-9]*)' $(TESTABILITY_NETLIST) | sed 's/^\.X(//; s/)$$//'); \
	    [ -n "$$net" ] || { echo "testability-fault: no buffered net in $(TESTABILITY_NETLIST)"; exit 1; }; \
	    sed "/^endmodule/i\\ wire planted_dead;\n sg13g2_nand2_1 planted_gate (.A($$net), .B($$net), .Y(planted_dead));" \
	        $(TESTABILITY_NETLIST) > $(TESTABILITY_DIR)/faults/dead-gate.v
	@sed '0,/ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' $(TESTABILITY_NETLIST) > $(TESTABILITY_DIR)/faults/unknown-cell.v
	@sed -n '/^module/,/;/p; /^endmodule/p' $(TESTABILITY_NETLIST) > $(TESTABILITY_DIR)/faults/empty.v
	@$(call expect_failure,dead-gate,$(call testability_run,$(TESTABILITY_DIR)/faults/dead-gate.v,\
	    $(TESTABILITY_DIR)/faults/dead-gate.txt),net planted_dead is unobservable)
	@$(call expect_failure,unknown-cell,$(call testability_run,$(TESTABILITY_DIR)/faults/unknown-cell.v,\
	    $(TESTABILITY_DIR)/faults/unknown-cell.txt),unparsed cell)
	@$(call expect_failure,empty-netlist,$(call testability_run,$(TESTABILITY_DIR)/faults/empty.v,\
	    $(TESTABILITY_DIR)/faults/empty.txt),empty netlist)
	@$(call expect_failure,missing-netlist,$(call testability_run,$(TESTABILITY_DIR)/faults/absent.v,\
	    $(TESTABILITY_DIR)/faults/absent.txt),missing file)
