# ============================================================================
# aubisque120.toml : sign-off of the 120 MHz grade, release 1.3
# ============================================================================

include  = ["signoff/aubisque120.limits.toml", "signoff/aubisque.common.toml"]
name     = "aubisque120"
design   = "build/r13/design.json"
patience = 4

# The layout's hold round reads the parasitics of its 6_eco stage
[vars]
stage = "final"

[files]
synth = "build/r13/synth/aubisque.v"
def   = "build/r13/layout/$stage.def"
gds   = "build/r13/layout/final.gds"

# ---- planted faults -------------------------------------------------------------

# The grade's runs carry its period in their plusargs, and so in their names
[[fault]]
patch = "tests/faults/model_wen_stuck.patch"
fails = "bench:run/test=mbist,seed=10,period_ns=8.333"

# ---- modes ------------------------------------------------------------------

# Every mode reads the grade's core period, which also bounds the crossings,
# asynchronous inputs and idle ports
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "8.333" }

# ---- decks ------------------------------------------------------------------

# As for the releases: the extra rules run once on the final GDS, on their own
[decks]
extra_rules = false

# ---- frozen layout ------------------------------------------------------------

[frozen]
start  = "build/r12/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps release 1.2's die, pads, bond pads and pinout, so that package, board and host software stay as they are"

# ---- clock-domain crossings -----------------------------------------------------

# The snapshot's clamp-seen bit of release 1.1, a flop of its own
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb.snapshot_clamp_seen"]
modes  = ["func", "bist"]
reason = "clamp-seen bit of the status snapshot, held in clk_core from the snapshot edge while the request toggle crosses into pclk, where the capture qualifies it"

# ---- targets of the grade -------------------------------------------------------

# Routed wire, workload power and the worst slacks over every mode and corner
[[goal]]
figure = "wire_length_um"
max    = 2650000

[[goal]]
figure = "power_mw"
max    = 146.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.100

[[goal]]
figure = "setup_slack_ns"
min    = 0.200
