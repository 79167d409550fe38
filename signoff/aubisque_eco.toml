# ============================================================================
# aubisque_eco.toml : sign-off of release 1.1, the metal-only change
# ============================================================================

include  = ["signoff/aubisque.limits.toml", "signoff/aubisque.common.toml", "signoff/aubisque.modes.toml"]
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
modes  = ["func", "bist"]
reason = "clamp-seen bit of the status snapshot, held in clk_core from the snapshot edge while the request toggle crosses into pclk, where the capture qualifies it"

# The two flops of the change stay outside the chains and load their
# functional inputs while the chains shift, which brings the shift mode's
# crossings under the check
[[crossing]]
scheme = "other"
from   = ["presetn", "rst_core_n", "rst_if_n"]
modes  = ["shift"]
reason = "in test_mode every reset comes straight from its pad through the reset multiplexers and the bypassed APB reset synchronizers, and the tester holds it still while the chains shift"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
modes  = ["shift"]
reason = "lockup latches where a chain passes from one clock tree to the next; they hold the last bit of one tree through the low half of the next tree's clock"
