# ============================================================================
# aubisque_r12.toml : sign-off of release 1.2, laid out again
# ============================================================================

include  = ["signoff/aubisque.limits.toml", "signoff/aubisque.common.toml", "signoff/aubisque.modes.toml"]
name     = "aubisque-r12"
design   = "build/eco/design.json"
patience = 4

# The layout's hold round reads the parasitics of its 6_eco stage
[vars]
stage = "final"

[files]
synth = "build/eco/synth/aubisque.v"
def   = "build/r12/layout/$stage.def"
gds   = "build/r12/layout/final.gds"

# ---- decks ------------------------------------------------------------------

# As for releases 1.0 and 1.1: the extra rules run once on the final GDS, on
# their own
[decks]
extra_rules = false

# ---- frozen layout ------------------------------------------------------------

[frozen]
start  = "build/eco/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays release 1.1's logic out again on every layer within the same die, pads, bond pads and pinout, so that package, board and host software stay as they are"

# ---- clock-domain crossings -----------------------------------------------------

# The snapshot's clamp-seen bit of release 1.1, a flop of its own
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb.snapshot_clamp_seen"]
modes  = ["func", "bist"]
reason = "clamp-seen bit of the status snapshot, held in clk_core from the snapshot edge while the request toggle crosses into pclk, where the capture qualifies it"

# ---- targets of release 1.2 -----------------------------------------------------

# Routed wire, workload power and the worst slacks over every mode and corner
[[goal]]
figure = "wire_length_um"
max    = 2650000

[[goal]]
figure = "power_mw"
max    = 123.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.100

[[goal]]
figure = "setup_slack_ns"
min    = 1.300
