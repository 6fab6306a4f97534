# CELL CHOICE
# The floorplan's timing repair runs before any later stage reads the flow's
# list of cells not to use. Without the list it sized 4,471 inverters of the
# bus nets down to INVxp33 and INVxp67, and the placement repair then
# buffered their long nets for slew.
set_dont_use $::env(DONT_USE_CELLS)

# GRID
# Macros sit on a grid that keeps their pins on the routing tracks: rows are
# 0.27 um high and M4 tracks 0.048 um apart, so a tile, whose pins are on M2
# and M4, moves in steps of 2.16 um and an SRAM, whose pins are on M4, in
# steps of 0.048 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

set tile_step 2.16
set sram_step 0.048

proc round_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc round_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# TILES
# Tile t belongs to column group c = t / R and row group g = t mod R, with R
# row groups. Quadrant c is the south (c < 2) or north half of the west
# (c even) or east column, and row group g counts northwards inside it. The
# west column is mirrored so that every tile's pins face the spine.
set tiles [instances_of $block det_tile]
set tile_count [llength $tiles]
if {$tile_count == 0 || $tile_count % 4} {
  error "node_floorplan: [llength $tiles] tiles, not a multiple of four"
}
set row_groups [expr {$tile_count / 4}]
lassign [size_of [lindex $tiles 0]] tile_width tile_height
set tile_pitch [round_up $tile_height $tile_step]
set slots [expr {2 * $row_groups}]
set tile_south [round_down [expr {$core_north - ($slots - 1) * $tile_pitch - $tile_height}] $tile_step]

foreach tile $tiles {
  if {![regexp {(?:^|\.)u_tile_(\d+)$} [$tile getName] -> number]} {
    error "node_floorplan: tile instance [$tile getName] has no number"
  }
  set index [scan $number %d]
  set column_group [expr {$index / $row_groups}]
  set row_group [expr {$index % $row_groups}]
  set slot [expr {($column_group / 2) * $row_groups + $row_group}]
  set y [expr {$tile_south + $slot * $tile_pitch}]
  if {$column_group % 2 == 0} {
    set x $core_west
    set orientation MY
  } else {
    set x [expr {$core_east - $tile_width}]
    set orientation R0
  }
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
  $tile setPlacementStatus FIRM
}
puts [format "node_floorplan: %d tiles, pitch %.3f um, channel %.3f um, columns from y %.3f" \
  $tile_count $tile_pitch [expr {$tile_pitch - $tile_height}] $tile_south]

# SRAMS
# Two stacks at the south end, their pin edges facing the root logic between
# them: the west stack is mirrored, the east one is not. Gram and matched
# filter are on the ingress side, output on the egress side, and iterate and
# product at the top of the stacks, nearest the roots. The slot between the
# output and product SRAMs stays free for the egress logic and its pins.
set sram_plan {
  gram west 0
  mf   west 1
  iter west 2
  out  east 0
  prod east 2
}
set sram_gap 0.48
set srams [instances_of $block fakeram7_64x256]
if {[llength $srams] != [llength $sram_plan] / 3} {
  error "node_floorplan: [llength $srams] SRAMs for [expr {[llength $sram_plan] / 3}] places"
}
lassign [size_of [lindex $srams 0]] sram_width sram_height
set sram_pitch [round_up [expr {$sram_height + $sram_gap}] $sram_step]
set sram_south [round_up $core_south $sram_step]

foreach sram $srams {
  set role ""
  foreach {name side slot} $sram_plan {
    if {[string match "u_sram_${name}.*" [$sram getName]]} {
      set role $name
      break
    }
  }
  if {$role eq ""} {
    error "node_floorplan: no place for SRAM [$sram getName]"
  }
  set y [expr {$sram_south + $slot * $sram_pitch}]
  if {$side eq "west"} {
    set x $core_west
    set orientation MY
  } else {
    set x [expr {$core_east - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
  $sram setPlacementStatus FIRM
}
set sram_north [expr {$sram_south + 2 * $sram_pitch + $sram_height}]
puts [format "node_floorplan: SRAM stacks from y %.3f to %.3f, %.3f um below the tiles" \
  $sram_south $sram_north [expr {$tile_south - $sram_north}]]
if {$sram_north > $tile_south} {
  error "node_floorplan: the SRAM stacks reach into the tile columns"
}

# REVISION TIES
# Both ties of every revision bit are kept as they are, so that a metal
# change can move the bit to the other one. The floorplan's tie repair would
# otherwise replace each loaded tie by new ones beside its loads and drop
# the unloaded ones.
set revision_ties {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach level {high low} {
    set name u_regs.u_revision.u_tie_${level}_$bit
    set tie [$block findInst $name]
    if {$tie eq "NULL"} {
      error "node_floorplan: no revision tie $name"
    }
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    lappend revision_ties $name
  }
}
puts "node_floorplan: [llength $revision_ties] revision ties kept"
