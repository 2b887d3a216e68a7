# functional patch
# A spare gate serves a new gate of its function when it stands within this distance of the gate's inputs, in um.
set spare_reach 40.0

# repair after each route of the patch, until setup keeps its margin (ps) and hold is met, or the rounds run out
set eco_rounds 3
set eco_setup_margin 30
# Base endpoints keep the hold margin of the stage after routing, so the repair reaches only the patch's own.
set eco_hold_margin 2
