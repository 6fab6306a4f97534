# REPAIR MARGIN ON GLOBAL ROUTES
# Only the repair on global routes aims above 0 ps of setup slack, at the
# threshold voltage swap's floor. The multiplier paths then reach the swap
# with slack above that floor, and their SLVT cells can move (run record of
# the tile leakage trials). The floorplan and post-tree repairs keep 0 ps.
set ::env(SETUP_SLACK_MARGIN) $::env(TILE_GRT_SETUP_MARGIN)
