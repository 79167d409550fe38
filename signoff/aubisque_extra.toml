# ============================================================================
# aubisque_extra.toml : DRC with the kit's extra rules on the final GDS
# ============================================================================

name     = "aubisque"
include  = ["signoff/aubisque.limits.toml", "signoff/aubisque.modes.toml"]
design   = "design.json"
patience = 4

# Another layout is named with -D layout=, such as r12/layout or r13/layout
[vars]
layout = "layout"
stage  = "final"

[files]
synth = "build/synth/aubisque.v"
def   = "build/$layout/$stage.def"
gds   = "build/$layout/final.gds"

# ---- decks ------------------------------------------------------------------

# Run once a layout, outside CI, with --only drc: over an hour on this die.
[decks]
extra_rules = true

# ---- views ------------------------------------------------------------------

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram_2p_model.v", "tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_model.v", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_model.v", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "aubisque_procmon"
lef   = "build/procmon/aubisque_procmon.lef"
gds   = "build/procmon/aubisque_procmon.gds"
lib   = { slow = "build/procmon/aubisque_procmon_slow_1p08V_125C.lib", typical = "build/procmon/aubisque_procmon_typ_1p20V_25C.lib", fast = "build/procmon/aubisque_procmon_fast_1p32V_m40C.lib" }
model = ["tb/aubisque_procmon_model.sv"]
