# ============================================================================
# views.mk : poppy command for the netlist view's read-back
# ============================================================================

# Elaborates the simulation netlist with the kit's cell, pad and SRAM models;
# an unknown cell or pin stops it. $(1) netlist
define views_compile
$(SIM) elab --timescale 1ns/1ps --top $(TOP) $(addprefix -v ,$(KIT_MODELS) $(SRAM_MODELS) tb/aubisque_procmon_model.sv) $(1)
endef
