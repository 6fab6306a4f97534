# SCAN CHAINS BY CLOCK LEAF
# TILE_SCAN_RESTITCH=1 threads each chain again along the built tree, as at
# the top, for a trial. The default of 0 keeps the chains of the placement.
if {[info exists ::env(TILE_SCAN_RESTITCH)] && $::env(TILE_SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] node_cts_restitch.tcl]
}

# PORT BUDGETS AGAINST THE TREE
# The SDC places its port delays at the mean clock arrival once the tree is
# marked as built, so it is read again before any timing repair.
set ::clock_tree_built 1
foreach sdc_file $::env(TILE_SDC_FILES) {
  source $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK TREE REPORT
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_worst_slack -max
report_worst_slack -min
report_tns -max
