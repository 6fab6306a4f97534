source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# GROUPS
# SPARE_GROUPS holds pairs of a group name and an instance pattern. Each
# group is placed at the first instance that the pattern matches.
set block [ord::get_db_block]
set db [ord::get_db]
set groups $::env(SPARE_GROUPS)
set cells {
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_SL
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "add_spares: no cell $name"
  }
  return $found
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CELLS
# Every input is tied low and every output left open, as the spare stage
# leaves them.
set added 0
foreach {group pattern} $groups {
  set anchor ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set anchor $inst
      break
    }
  }
  if {$anchor eq ""} {
    error "add_spares: no instance matches $pattern"
  }
  lassign [$anchor getLocation] x y
  set prefix spare_${group}_0

  set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  place_at $tie $x $y
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set group_cells [list $tie]

  foreach {suffix cell} $cells {
    set inst [odb::dbInst_create $block [master $cell] ${prefix}_$suffix]
    place_at $inst $x $y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend group_cells $inst
  }

  # Connections are made first, as a dont_touch cell or net takes no more.
  foreach inst $group_cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr added [llength $group_cells]
}

# LEGAL PLACES
global_connect
detailed_placement
check_placement -verbose
puts "add_spares: $added spare cells in [expr {[llength $groups] / 2}] groups"
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
