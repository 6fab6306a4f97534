# PIN PLAN
# The ingress link enters on the west edge beside the Gram and matched-filter
# SRAMs, the egress link leaves on the east edge in the free slot of the east
# stack, and the clocks, resets, register port and scan pins are on the south
# edge under the spine. Groups run from west to east or from south to north.
# The flow sources this file inside a procedure, so the procedures below
# reach the settings as globals.
global edge_layers pin_step group_gap strap_margin placed die_east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {double([$die xMax]) / $dbu}]

set west_groups {
  ingress {{^in_data\[} {^in_first$} {^in_last$} {^in_valid$} {^in_ready$}}
}
set east_groups {
  egress {{^out_data\[} {^out_first$} {^out_last$} {^out_valid$} {^out_ready$}}
}
set south_groups {
  scan_in  {{^scan_in\[} {^scan_en$} {^test_mode$}}
  core     {{^core_rst_n$} {^core_clk$}}
  register {{^cfg_clk$} {^cfg_rst_n$} {^reg_req$} {^reg_write$} {^reg_addr\[} {^reg_wdata\[}
            {^reg_rdata\[} {^reg_ack$}}
  scan_out {{^scan_out\[}}
}
set edge_layers {west M6 east M4 south M5}
set pin_step 0.384
set group_gap 4
set strap_margin 0.1

set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
set placed {}

proc sram_box {block role} {
  foreach inst [$block getInsts] {
    if {[string match "u_sram_${role}.*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "node_pins: no $role SRAM"
}

# Expands the groups into slots, with empty slots between groups.
proc group_slots {groups port_names} {
  set slots {}
  foreach {group patterns} $groups {
    if {[llength $slots]} {
      lappend slots {*}[lrepeat $::group_gap {}]
    }
    foreach pattern $patterns {
      foreach name $port_names {
        if {[regexp $pattern $name] && $name ni $::placed} {
          lappend slots $name
          lappend ::placed $name
        }
      }
    }
  }
  return $slots
}

# Supply straps on the pin layer block the tracks that run into the die
# from the edge, so slots that fall on them are skipped.
proc strap_spans {block layer_name along} {
  set spans {}
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$along eq "x"} {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        } else {
          lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  return $spans
}

proc is_blocked {position spans} {
  foreach span $spans {
    lassign $span low high
    if {$position > $low - $::strap_margin && $position < $high + $::strap_margin} {
      return 1
    }
  }
  return 0
}

# Places the slots from a little before a point of the edge, so that they
# lie about centred on it, stepping over the straps.
proc place_edge {block edge slots centre} {
  set layer [dict get $::edge_layers $edge]
  set along [expr {$edge eq "south" ? "x" : "y"}]
  set spans [strap_spans $block $layer $along]
  set at [expr {$centre - [llength $slots] * $::pin_step / 2.0}]
  set first ""
  foreach name $slots {
    while {[is_blocked $at $spans]} {
      set at [expr {$at + $::pin_step}]
    }
    if {$first eq ""} {
      set first $at
    }
    set last $at
    if {$name ne ""} {
      switch $edge {
        west  { set location [list 0 $at] }
        east  { set location [list $::die_east $at] }
        south { set location [list $at 0] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    set at [expr {$at + $::pin_step}]
  }
  puts [format "node_pins: %d slots on the %s edge on %s, from %.2f to %.2f um" \
    [llength $slots] $edge $layer $first $last]
}

# WEST EDGE
set gram [sram_box $block gram]
set mf [sram_box $block mf]
set west_centre [expr {([$gram yMax] + [$mf yMin]) / 2.0 / $dbu}]
place_edge $block west [group_slots $west_groups $port_names] $west_centre

# EAST EDGE
set output [sram_box $block out]
set product [sram_box $block prod]
set east_centre [expr {([$output yMax] + [$product yMin]) / 2.0 / $dbu}]
place_edge $block east [group_slots $east_groups $port_names] $east_centre

# SOUTH EDGE
set south_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_edge $block south [group_slots $south_groups $port_names] $south_centre

set unplanned {}
foreach name $port_names {
  if {$name ni $placed} {
    lappend unplanned $name
  }
}
if {[llength $unplanned]} {
  error "node_pins: ports without a pin group: $unplanned"
}
