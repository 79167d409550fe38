# ============================================================================
# aubisque_eco.toml : sign-off of release 1.1, the metal-only change
# ============================================================================

include  = ["signoff/aubisque.limits.toml", "signoff/aubisque.common.toml"]
name     = "aubisque-eco"
design   = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/aubisque.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

# ---- decks ------------------------------------------------------------------

# As for release 1.0: the extra rules run once on the final GDS, on their own
[decks]
extra_rules = false

# ---- frozen layout ------------------------------------------------------------

[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.1 changes only metal and via wiring of the release 1.0 layout, with spare cells that were placed, tied and clocked in release 1.0"

# The change's own targets: no cell added, moved or removed, and only the
# 25 nets that the change reconnects routed again (specification, section 18.4)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 25

# ---- clock-domain crossings -----------------------------------------------------

# The spare flop that holds the snapshot's clamp-seen bit, as the change's
# record names it
[[crossing]]
scheme = "qualified"
from   = ["spare_91_flop"]
reason = "clamp-seen bit of the status snapshot, held in clk_core from the snapshot edge while the request toggle crosses into pclk, where the capture qualifies it"
