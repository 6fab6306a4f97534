source [file join [file dirname [info script]] cell_libraries.tcl]

# DESIGN AT SS
foreach lib [cell_libraries SS] {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# GATED BRANCHES
# Each clock gate of the top is followed through the buffers on its output
# to the flops it clocks. The branch is the mean arrival at those flops less
# the arrival at the gate's clock pin, which is what the enable loses.
proc branch_sinks {pin} {
  set ::branch_buffers 0
  set sinks {}
  set pending [list [get_nets -of_objects $pin]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master]} {
        incr ::branch_buffers
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc group_of {name} {
  regsub -all {\[\d+\]} $name {[]} name
  regsub {\.[^.]*u_(gate|icg|stream_gate|held_gate|data_gate)(\..*)?$} $name {} name
  return $name
}

set icgs [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {![llength $icgs]} {
  puts "gate_timing: FAIL, no clock gate in the design"
  exit 1
}
array set groups {}
set gated_flops [dict create]
foreach icg $icgs {
  set name [get_full_name $icg]
  set enable_slack [get_property [get_pins $name/ENA] slack_max]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set arrivals {}
  foreach sink [branch_sinks [get_pins $name/GCLK]] {
    lappend arrivals [get_property $sink arrival_max_rise]
    set flop [get_cells -of_objects $sink]
    dict set gated_flops [get_full_name $flop] $flop
  }
  set buffers $::branch_buffers
  if {![llength $arrivals]} {
    puts "gate_timing: FAIL, $name clocks nothing"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  # The worst path can be in another group than core_clk's, as from test_mode
  # through the reset bypass under its maximum delay.
  set start ""
  set start_slack 1e9
  set register_slack 1e9
  foreach path [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    if {$slack < $start_slack} {
      set start_slack $slack
      set start $from
    }
    if {[string first / $from] >= 0} {
      set register_slack [expr {min($register_slack, $slack)}]
    }
  }
  lappend groups([group_of $name]) [list $enable_slack [expr {$mean - $gate_arrival}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] $gate_arrival $start $register_slack $buffers]
}

foreach group [lsort [array names groups]] {
  set rows $groups($group)
  set slacks [lmap row $rows {lindex $row 0}]
  set branches [lmap row $rows {lindex $row 1}]
  set first [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  set last [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set sinks [tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]]
  set worst [lindex [lsort -real -index 0 $rows] 0]
  set register_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 7}]]
  set buffers [tcl::mathop::+ {*}[lmap row $rows {lindex $row 8}]]
  puts [format "gate_timing %-44s %3d gates %4d flops %3d buffers, enable slack %6.1f ps from %s, %6.1f ps from a register, branch %5.1f to %5.1f ps, flops at %5.1f to %5.1f ps" \
    $group [llength $rows] $sinks $buffers [lindex $worst 0] [lindex $worst 6] $register_worst [tcl::mathfunc::min {*}$branches] \
    [tcl::mathfunc::max {*}$branches] $first $last]
}

# FREE FLOPS
# Clock arrival at the flops that no gate of the top clocks, for comparison.
# Flops without a clock arrival (the spare flops) are left out.
proc clock_arrival {flop} {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin is_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        return $arrival
      }
    }
  }
  return ""
}

set free {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*" *] {
  if {[dict exists $gated_flops [get_full_name $flop]]} continue
  set arrival [clock_arrival $flop]
  if {$arrival ne ""} {
    lappend free $arrival
  }
}
puts [format "gate_timing free flops %d, clock at %5.1f to %5.1f ps; gated flops %d" [llength $free] \
  [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [dict size $gated_flops]]

# SLACK AT THE GATED FLOPS
set worst_setup 1e9
set worst_hold 1e9
dict for {name flop} $gated_flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin is_clock]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && abs($setup) < 1e6} { set worst_setup [expr {min($worst_setup, $setup)}] }
    if {[string is double -strict $hold] && abs($hold) < 1e6} { set worst_hold [expr {min($worst_hold, $hold)}] }
  }
}
puts [format "gate_timing gated flops: worst setup slack %.1f ps, worst hold slack %.1f ps" $worst_setup $worst_hold]
