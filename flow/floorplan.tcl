# PIN PLAN
# Every port sits on the west edge, which faces the spine in both columns
# (the west column is mirrored). Groups run from south to north, and the
# clock takes the middle of the edge with two free slots on each side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pin_groups {
  held    {{^bc_held\[}}
  control {{^bc_stream\[} {^bc_stream_valid$} {^bc_stream_k\[} {^bc_stream_buf$}
           {^bc_shift$} {^bc_held_load$} {^bc_held_buf$} {^core_rst_n$}}
  result  {{^res_data\[} {^res_sat\[}}
  scan    {{^scan_en$} {^scan_in\[} {^scan_out\[}}
}
set clock_port core_clk
# The pin placer finds about one M2 track per 0.27 um row, against more
# than five on M4, so every fourth slot is on M2.
set pin_layers {M4 M4 M2 M4}
set group_gap 4
set clock_gap 2
set end_margin 0.5

set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]

# SLOTS
set slots {}
set placed [list $clock_port]
foreach {group patterns} $pin_groups {
  if {[llength $slots]} {
    lappend slots {*}[lrepeat $group_gap {}]
  }
  foreach pattern $patterns {
    foreach name $port_names {
      if {[regexp $pattern $name] && $name ni $placed} {
        lappend slots $name
        lappend placed $name
      }
    }
  }
}

set unplanned {}
foreach name $port_names {
  if {$name ni $placed} {
    lappend unplanned $name
  }
}
if {[llength $unplanned]} {
  error "floorplan: ports without a pin group: $unplanned"
}

set middle [expr {[llength $slots] / 2}]
set clock_slots [concat [lrepeat $clock_gap {}] [list $clock_port] [lrepeat $clock_gap {}]]
set slots [linsert $slots $middle {*}$clock_slots]

# PLACEMENT
set west [expr {double([$die xMin]) / $dbu}]
set south [expr {double([$die yMin]) / $dbu + $end_margin}]
set north [expr {double([$die yMax]) / $dbu - $end_margin}]
set pitch [expr {($north - $south) / [llength $slots]}]

set index 0
foreach name $slots {
  if {$name ne ""} {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    if {$name eq $clock_port} {
      set layer M4
    }
    set y [expr {$south + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $west $y] -force_to_die_boundary
  }
  incr index
}
puts "floorplan: [llength $placed] pins on the west edge, slot pitch [format %.3f $pitch] um"
