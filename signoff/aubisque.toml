# ============================================================================
# aubisque.toml : sign-off configuration of the Aubisque chip
# ============================================================================

include  = ["signoff/aubisque.limits.toml", "signoff/aubisque.common.toml", "signoff/aubisque.modes.toml"]
design   = "design.json"
patience = 4

[vars]
layout = "layout"
stage  = "final"

[files]
synth = "build/synth/aubisque.v"
def   = "build/$layout/$stage.def"
gds   = "build/$layout/final.gds"

# ---- decks ------------------------------------------------------------------

# The extra rules take over an hour on a die of this size; a release run
# leaves them out above 10,000 cells as well.
[decks]
extra_rules = false
