# ============================================================================
# aubisque.toml : sign-off configuration of the Aubisque chip
# ============================================================================

include  = "signoff/aubisque.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/synth/aubisque.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ---- modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ---- corners: pads and placeholder views ------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---- macros -----------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "aubisque_procmon"
lef   = "build/procmon/aubisque_procmon.lef"
gds   = "build/procmon/aubisque_procmon.gds"
lib   = { slow = "build/procmon/aubisque_procmon_slow_1p08V_125C.lib", typical = "build/procmon/aubisque_procmon_typ_1p20V_25C.lib", fast = "build/procmon/aubisque_procmon_fast_1p32V_m40C.lib" }
model = ["tb/aubisque_procmon_model.sv"]

# ---- board load ---------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_in_ready/pad", "u_pad_out_data_*/pad", "u_pad_out_last/pad", "u_pad_out_valid/pad",
          "u_pad_prdata_*/pad", "u_pad_pready/pad", "u_pad_pslverr/pad", "u_pad_mbist_done/pad",
          "u_pad_mbist_fail/pad"]
reason = "The 10 pF board load of the specification exceeds the output pad's Liberty limit of 2.1 pF, while its delay tables reach 15 pF."
