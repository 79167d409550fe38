# ============================================================================
# aubisque_r14.toml : sign-off of release 1.4, the clock-gated chip
# ============================================================================

include  = ["signoff/aubisque.limits.toml", "signoff/aubisque.common.toml"]
name     = "aubisque-r14"
design   = "build/r14/design.json"
patience = 4

# The layout's hold round reads the parasitics of its 6_eco stage, in the
# layout folder of the run
[vars]
stage  = "final"
layout = "build/r14/layout"

[files]
synth = "build/r14/synth/aubisque.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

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

# ---- planted faults -------------------------------------------------------------

# Release 1.4's wrapper is the patched copy, so the fault goes there
[[fault]]
patch = "tests/faults/r14_model_wen_stuck.patch"
fails = "bench:run/test=mbist,seed=10"

# ---- decks ------------------------------------------------------------------

# As for the releases before: the extra rules run once on the final GDS, on
# their own
[decks]
extra_rules = false

# ---- frozen layout ------------------------------------------------------------

[frozen]
start  = "build/r12/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 keeps release 1.2's die, pads, bond pads and pinout, so that package, board and host software stay as they are"

# ---- clock-domain crossings -----------------------------------------------------

# The snapshot's clamp-seen bit of release 1.1, a flop of its own
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb.snapshot_clamp_seen"]
modes  = ["func", "bist"]
reason = "clamp-seen bit of the status snapshot, held in clk_core from the snapshot edge while the request toggle crosses into pclk, where the capture qualifies it"

# ---- targets of release 1.4 -----------------------------------------------------

# Routed wire, workload power and the worst slacks over every mode and
# corner, the gates' enable checks included
[[goal]]
figure = "wire_length_um"
max    = 2650000

[[goal]]
figure = "power_mw"
max    = 115.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.100

[[goal]]
figure = "setup_slack_ns"
min    = 1.300
