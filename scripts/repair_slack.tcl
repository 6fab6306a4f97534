source [file join [file dirname [info script]] cell_libraries.tcl]

# DESIGN AT SS
foreach lib [cell_libraries SS] {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max

# SETUP SLACK AT REPAIR BUFFERS
# Slack at the output of every buffer that placement or timing repair added,
# by origin and by drive, with the largest (BUFx12f, BUFx16f) apart.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

array set slacks {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![regexp {^(load_slew|rebuffer|max_length)\d+$} $name -> origin]} continue
  set master [get_property $inst ref_name]
  set drive [expr {[regexp {^BUFx1[26]f_} $master] ? "largest" : "smaller"}]
  set slack [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $slack]} continue
  lappend slacks($origin,$drive) $slack
}
foreach key [lsort [array names slacks]] {
  lassign [split $key ,] origin drive
  set values $slacks($key)
  set below_100 0
  set below_300 0
  foreach value $values {
    if {$value < 100} { incr below_100 }
    if {$value < 300} { incr below_300 }
  }
  puts [format "repair_slack %-10s %-9s %6d buffers, median %6.1f ps, %5d below 300 ps, %5d below 100 ps" \
    $origin $drive [llength $values] [median $values] $below_300 $below_100]
}
