# KEPT CELLS
# The test bypass gates of the reset synchronizers stay as written, so that
# no repair folds the raw reset into the logic behind them. They are marked
# after port buffering, which leaves the nets of dont_touch cells alone.
set bypass_gates [get_cells -hierarchical *u_bypass*]
if {[llength $bypass_gates] != 4} {
  error "node_keep_cells: [llength $bypass_gates] reset bypass gates, not 4"
}
set_dont_touch $bypass_gates
