source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Read once for each corner, as sign-off times one corner at a time.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TREE
# The latency with the tile's internal tree shows the tile registers against
# the top's own.
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_clock_latency -scenes $scene -include_internal_latency
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# SIZE
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach {kind pattern} {hold hold* clock clkbuf_* spare spare_*} {
    if {[string match $pattern [$inst getName]]} {
      dict incr counts $kind
    }
  }
}
puts "hold buffers [dict get $counts hold], clock buffers [dict get $counts clock], spare cells [dict get $counts spare]"
report_design_area
report_cell_usage
