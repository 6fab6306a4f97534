source [file join [file dirname [info script]] cell_libraries.tcl]

# DESIGN AT TT
# The sign-off run's power step reads the same views, its port loads and its
# activity, so that a stage of any build is priced as release 2.0 was.
foreach lib [cell_libraries TT] {
  read_liberty $lib
}
if {$::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}
read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# A placed database has no routes yet, so its wires are estimated from the
# placement.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SIGNOFF)/power/ports.sdc

# FUNCTION CELLS
# Only cells named in the synthesized netlist take the workload's activity.
# A repair cell of the same name in another build can sit on another net, so
# repair cells get theirs from the cells and ports that drive them.
set function {}
set netlist [open $::env(POWER_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> master name]} {
    if {$master in {module input output wire assign}} continue
    dict set function [string trimleft $name \\] 1
  }
}
close $netlist

# WORKLOAD ACTIVITY
# The activity file ends with its own loop over every pin, which is cut off
# here; only its table is read.
namespace eval ::so {}
set activity_file [open $::env(POWER_SIGNOFF)/activity/activity.tcl]
set text [read $activity_file]
close $activity_file
eval [string range $text 0 [expr {[string first "foreach \{objects setter\}" $text] - 1}]]

# The table gives transitions per second, and commands here count per ns.
proc annotate {option object values} {
  lassign $values density duty
  set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
}

set annotated 0
set function_pins 0
foreach pin [get_pins -hierarchical *] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $function [string map {\\ {}} $inst]]} continue
  incr function_pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    annotate -pins $pin $::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    annotate -input_ports $port $::so::activity($name)
  }
}

# POWER BY GROUP
proc group_of {name master} {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    return physical
  }
  if {$master eq "det_tile"} { return tiles }
  if {[string match fakeram* $master]} { return srams }
  if {[string match spare_* $name]} { return spares }
  if {[dict exists $::function $name]} { return function }
  if {[string match TIEHI* $master] || [string match TIELO* $master]} { return "repair tie" }
  if {[regexp {^([a-z]+(?:_[a-z]+)*?)_?\d} $name -> origin]} { return "repair $origin" }
  return "repair other"
}

set totals {}
set pins 0
set user_pins 0
set cells 0
set slvt 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set group [group_of $name $master]
  if {$group ni {physical tiles srams spares} && [string match *_ASAP7_75t_* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {![dict exists $totals $group]} {
    dict set totals $group {0 0 0 0 0}
  }
  set sums [dict get $totals $group]
  lset sums 0 [expr {[lindex $sums 0] + 1}]
  foreach index {0 1 2 3} {
    lset sums [expr {$index + 1}] [expr {[lindex $sums [expr {$index + 1}]] + [lindex $power $index]}]
  }
  dict set totals $group $sums
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr user_pins }
  }
}

set all {0 0 0 0 0}
set top {0 0 0 0 0}
foreach group [lsort [dict keys $totals]] {
  set sums [dict get $totals $group]
  puts [format "stage_power %-20s %6d cells %9.4f mW internal %9.4f mW switching %9.4f mW leakage %9.4f mW" \
    $group {*}[lmap value $sums index {0 1 2 3 4} {expr {$index == 0 ? $value : $value * 1e3}}]]
  foreach index {0 1 2 3 4} {
    lset all $index [expr {[lindex $all $index] + [lindex $sums $index]}]
    if {$group ni {tiles srams}} {
      lset top $index [expr {[lindex $top $index] + [lindex $sums $index]}]
    }
  }
}
foreach {label sums} [list "standard cells" $top "all" $all] {
  puts [format "stage_power %-20s %6d cells %9.4f mW internal %9.4f mW switching %9.4f mW leakage %9.4f mW" \
    $label {*}[lmap value $sums index {0 1 2 3 4} {expr {$index == 0 ? $value : $value * 1e3}}]]
}
puts [format "stage_power annotated %d of %d function pins, %d of %d pins (%.1f%%)" \
  $annotated $function_pins $user_pins $pins [expr {100.0 * $user_pins / $pins}]]
puts [format "stage_power slvt %d of %d standard cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
