# TILE SCAN ENABLE SPINE
# The tiles' scan_en pins leave the port buffer's net for a repeater spine of
# their own up the channel between the tile columns. The far tiles have about
# 355 ps at SS from the port over some 490 um, which the slew tree of the
# 8,900 scan flops cannot give them. The first stage stands at the port
# buffer, the others every NODE_SCAN_EN_SPINE_ROWS tile rows, and each row's
# two tiles hang on a branch buffer at their pin height.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster $::env(NODE_SCAN_EN_SPINE_CELL)]
set branch_master [[ord::get_db] findMaster $::env(NODE_SCAN_EN_BRANCH_CELL)]
set branch_inverter [[ord::get_db] findMaster $::env(NODE_SCAN_EN_BRANCH_INVERTER)]
set rows_per_stage $::env(NODE_SCAN_EN_SPINE_ROWS)

# Port buffer and the tile pins on its net
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "scan_en has no port buffer"
}
set source_net ""
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_net [$iterm getNet]
  }
}

set rows [dict create]
set left_edge inf
set right_edge -inf
foreach iterm [$source_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "det_tile"} continue
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend rows $pin_y $iterm
  set left_edge [expr {min($left_edge, $pin_x)}]
  set right_edge [expr {max($right_edge, $pin_x)}]
}
if {[dict size $rows] == 0} {
  error "no tile scan_en pin on [$source_net getName]"
}

# The scan flops move to a root buffer of their own beside the port buffer,
# so that the placement repair's tree for them cannot take in the spine.
set flop_root [odb::dbInst_create $block $branch_master scan_en_flop_root]
set flop_net [odb::dbNet_create $block scan_en_flop_net]
[$flop_root findITerm Y] connect $flop_net
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "det_tile"} {
    $iterm disconnect
    $iterm connect $flop_net
  }
}
[$flop_root findITerm A] connect $source_net
set port_location [$port_buffer getLocation]
$flop_root setLocation {*}$port_location
$flop_root setPlacementStatus PLACED

set spine_x [expr {($left_edge + $right_edge) / 2}]
set row_heights [lsort -integer [dict keys $rows]]
if {[llength $row_heights] > 1} {
  set pitch [expr {([lindex $row_heights end] - [lindex $row_heights 0]) / ([llength $row_heights] - 1)}]
} else {
  set pitch [lindex $row_heights 0]
}

# Stage heights from the top row down to the port buffer, where the first
# stage stands
set stage_pitch [expr {$pitch * $rows_per_stage}]
set port_x [lindex $port_location 0]
set port_y [lindex $port_location 1]
set stage_heights {}
set top [expr {[lindex $row_heights end] - $stage_pitch + $pitch}]
for {set y $top} {$y > $port_y + $stage_pitch / 3} {set y [expr {$y - $stage_pitch}]} {
  set stage_heights [linsert $stage_heights 0 $y]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# An inverting spine flips the enable at every stage, so a branch on an
# inverted net inverts it back.
set spine_inverts [string match INV* [$spine_master getName]]
set inverted 0
set feed_net $source_net
set index 0
set branch_count 0
foreach y [linsert $stage_heights 0 $port_y] {
  set stage [odb::dbInst_create $block $spine_master "scan_en_spine_$index"]
  if {$index == 0} {
    $stage setLocation $port_x $port_y
    $stage setPlacementStatus PLACED
  } else {
    place_cell $stage $spine_x $y
  }
  [$stage findITerm A] connect $feed_net
  set feed_net [odb::dbNet_create $block "scan_en_spine_net_$index"]
  [$stage findITerm Y] connect $feed_net
  set inverted [expr {$inverted ^ $spine_inverts}]

  foreach row $row_heights {
    if {$row < $y || $row >= $y + $stage_pitch} continue
    set master [expr {$inverted ? $branch_inverter : $branch_master}]
    set branch [odb::dbInst_create $block $master "scan_en_branch_$branch_count"]
    place_cell $branch $spine_x $row
    [$branch findITerm A] connect $feed_net
    set branch_net [odb::dbNet_create $block "scan_en_branch_net_$branch_count"]
    [$branch findITerm Y] connect $branch_net
    foreach iterm [dict get $rows $row] {
      $iterm disconnect
      $iterm connect $branch_net
    }
    incr branch_count
  }
  incr index
}
global_connect
puts [format "scan_en spine: %d stages of %s at x %.2f um, pitch %.2f um, %d branches of %s" \
  $index [$spine_master getName] [expr {$spine_x / double($units)}] [expr {$pitch / double($units)}] \
  $branch_count [$branch_master getName]]
