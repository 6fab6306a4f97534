source [file join [file dirname [info script]] cell_libraries.tcl]

# DESIGN AT SS
foreach lib [cell_libraries SS] {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(STAGE_GLOBAL_ROUTE)] && $::env(STAGE_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# SETUP SLACK AT NAMED ENDPOINTS
# ENDPOINTS holds pin patterns. Each matching pin gets one line, and the
# worst pin of each pattern its full path. A pattern that matches no pin
# stops the script.
foreach pattern $::env(ENDPOINTS) {
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] == 0} {
    error "endpoint_slack: no pin matches $pattern"
  }
  set worst ""
  set worst_slack 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "endpoint_slack: [get_full_name $pin] has no setup slack"
    }
    puts [format "endpoint_slack %-60s %8.1f ps" [get_full_name $pin] $slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $pin
    }
  }
  puts [format "endpoint_slack worst of %s: %.1f ps over %d pins" $pattern $worst_slack [llength $pins]]
  report_checks -path_delay max -to $worst -fields {fanout cap slew} -digits 1
}
