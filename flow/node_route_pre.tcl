# LAYER ADJUSTMENTS
# The west column is mirrored, so its tile pins end 0.03 um past a gcell line
# and the global router puts them in gcells that lie wholly inside the tile,
# where only M6 and M7 are free. At a 25% reserve such a gcell holds 6 M6
# tracks against about 6.6 pins. The detailed router reaches these pins on M2
# and M4 from the spine side, so the reserve on the upper layers is lowered
# rather than the pins given room that they never use. The east column's pin
# gcells reach 0.33 um into the spine and need no change.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
