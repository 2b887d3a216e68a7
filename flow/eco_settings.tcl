# functional patch
# A spare gate serves a new gate of its function when it stands within this distance of the gate's inputs, in um.
set spare_reach 40.0

# repair after each route of the patch, until setup and hold are met or the rounds run out
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin -0.001
