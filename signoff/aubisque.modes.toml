# ============================================================================
# aubisque.modes.toml : modes and planted fault at 103 MHz
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ---- planted faults -------------------------------------------------------------

# The bench names its runs by their plusargs, which at 103 MHz carry no period
[[fault]]
patch = "tests/faults/model_wen_stuck.patch"
fails = "bench:run/test=mbist,seed=10"
