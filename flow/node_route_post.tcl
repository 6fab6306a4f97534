# REPAIR ON GLOBAL ROUTES
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# and both repairs run here. The global routes are longer than the
# placement's estimate, so some buffers that the repair after the tree put
# on the long SRAM write data nets break the transition limit on them, and
# the design repair mends these first.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -start_incremental
repair_design_helper
repair_timing_helper

# POWER RECOVERY
# NODE_RECOVER_POWER above 0 gives the slack left after the repair to power
# and area, on that share of the paths in percent. The default of 0 skips it.
if {$::env(NODE_RECOVER_POWER) > 0} {
  repair_timing -recover_power $::env(NODE_RECOVER_POWER) -verbose
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# GUIDES
# The flow wrote its guides before this script, so they are written again
# from the repaired routes.
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
