# openroad -exit -no_init scripts/check_floorplan_node.tcl, with CHECK_DEF, CHECK_CONFIG and TILE_LEF set
# TARGETS
set aspect 2.0
set aspect_band 0.1
set channel_limit 10.0
set sram_orientations {R0 MY}
set sram_channel 5.0
set pin_edges {
  {^in_} west
  {^out_} east
  {^reg_} south
  {^cfg_clk$} south
  {^cfg_rst_n$} south
  {^core_clk$} south
  {^core_rst_n$} south
  {^scan_} south
  {^test_mode$} south
}
set south_end_pins {{^in_} {^out_}}
set signal_layers {M2 M3 M4 M5 M6 M7}
set top_signal_layer M7
set supply_layers {M8 M9}
set register_pattern {^(DFF|SDF)}
set scan_pattern {^SDF}
set unscanned {^u_reset_[a-z_]+\.|^u_bridge\.u_[a-z]+_sync\.}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_floorplan_node: FAIL, $text"
}

foreach name {CHECK_DEF CHECK_CONFIG TILE_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan_node: FAIL, $name names no file"
    exit 1
  }
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(TILE_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne "det_node"} {
  puts "check_floorplan_node: FAIL, the DEF holds [$block getName], not det_node"
  exit 1
}

set config {}
set config_file [open $::env(CHECK_CONFIG)]
foreach line [split [read $config_file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set config $key $value
  }
}
close $config_file

proc um {value} {
  expr {double($value) / $::dbu}
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Whether a box {x1 y1 x2 y2} overlaps a database box.
proc overlaps {strip box} {
  lassign $strip x1 y1 x2 y2
  expr {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2}
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
puts [format "check_floorplan_node: outline %.3f x %.3f um, %.3f times as tall as wide" \
  $width $height [expr {$height / $width}]]
if {abs($height / $width - $aspect) > $aspect_band} {
  fail [format "the outline is %.3f times as tall as wide, not %.1f" [expr {$height / $width}] $aspect]
}

# TILES
# Tile t has column group c = t / R; quadrant c is the south (c < 2) or north
# half of the west (c even) or east column, and row group t mod R counts
# northwards inside it. The west column is mirrored.
set tiles [instances_of $block det_tile]
set tile_count [llength $tiles]
if {$tile_count == 0 || $tile_count % 4} {
  fail "$tile_count tiles, not a multiple of four"
  set row_groups 1
} else {
  set row_groups [expr {$tile_count / 4}]
}
set columns {west {} east {}}
set tile_south ""
set tile_north ""
foreach tile $tiles {
  set box [$tile getBBox]
  set tile_south [expr {$tile_south eq "" ? [$box yMin] : min($tile_south, [$box yMin])}]
  set tile_north [expr {$tile_north eq "" ? [$box yMax] : max($tile_north, [$box yMax])}]
}
set tile_middle [expr {($tile_south + $tile_north) / 2}]
set order {}
foreach tile $tiles {
  set name [$tile getName]
  if {![regexp {(?:^|\.)u_tile_(\d+)$} $name -> number]} {
    fail "tile instance $name has no number"
    continue
  }
  set index [scan $number %d]
  set column_group [expr {$index / $row_groups}]
  set row_group [expr {$index % $row_groups}]
  set box [$tile getBBox]
  set side [expr {$column_group % 2 ? "east" : "west"}]
  set half [expr {$column_group < 2 ? "south" : "north"}]
  set orientation [$tile getOrient]
  set want [expr {$side eq "west" ? "MY" : "R0"}]
  if {$orientation ne $want} {
    fail "$name is $orientation, not $want"
  }
  if {($side eq "west") != ([$box xMax] < $die_centre)} {
    fail "$name is not in the $side column"
  }
  if {($half eq "south") != ([$box yMax] <= $tile_middle)} {
    fail "$name is not in the $half half of its column"
  }
  if {![$tile isFixed]} {
    fail "$name is not fixed"
  }
  dict lappend columns $side [list [$box yMin] [$box yMax] $name]
  dict lappend order $column_group [list [$box yMin] $row_group $name]
}
dict for {column_group entries} $order {
  set groups [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  if {$groups ne [lsort -integer $groups]} {
    fail "row groups of column group $column_group do not count northwards: $groups"
  }
}

set widest 0.0
dict for {side entries} $columns {
  set entries [lsort -integer -index 0 $entries]
  for {set i 1} {$i < [llength $entries]} {incr i} {
    set gap [um [expr {[lindex $entries $i 0] - [lindex $entries [expr {$i - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
      fail "[lindex $entries $i 2] overlaps the tile below it"
    } elseif {$gap > $channel_limit} {
      fail [format "the channel below [lindex $entries $i 2] is %.3f um wide" $gap]
    }
  }
}
puts [format "check_floorplan_node: %d tiles in two columns, widest channel %.3f um" $tile_count $widest]

# SRAMS
# Only R0 and MY keep the pins on a vertical edge, and a strip in front of
# that edge must be free of other macros, so that the pins face logic.
set macros [concat $tiles [instances_of $block fakeram7_64x256]]
set srams [instances_of $block fakeram7_64x256]
set strip_width [expr {round($sram_channel * $dbu)}]
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  set orientation [$sram getOrient]
  if {$orientation ni $sram_orientations} {
    fail "$name is $orientation, not one of $sram_orientations"
    continue
  }
  if {![$sram isFixed]} {
    fail "$name is not fixed"
  }
  if {$orientation eq "MY"} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[lindex $strip 0] < [$die xMin] || [lindex $strip 2] > [$die xMax]} {
    fail "the pins of $name face the edge of the die"
  }
  foreach other $macros {
    if {$other ne $sram && [overlaps $strip [$other getBBox]]} {
      fail "the pins of $name face [$other getName]"
    }
  }
  if {[$box yMax] > $tile_south} {
    fail "$name is not at the south end"
  }
}
puts "check_floorplan_node: [llength $srams] SRAMs"

# PINS
set misplaced {}
set far {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[regexp $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    lappend misplaced "$name (no edge)"
    continue
  }
  set coordinate [dict get {west xMin east xMax south yMin north yMax} $edge]
  set on_edge 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $signal_layers && [$box $coordinate] == [$die $coordinate]} {
        set on_edge 1
        set pin_box $box
      }
    }
  }
  if {!$on_edge} {
    lappend misplaced $name
    continue
  }
  foreach pattern $south_end_pins {
    if {[regexp $pattern $name] && [$pin_box yMax] > $tile_south} {
      lappend far $name
    }
  }
}
puts "check_floorplan_node: $signal_pins pins, [llength $misplaced] off their edge or layers"
if {[llength $misplaced]} {
  fail "pins off their edge or off $signal_layers: [lrange $misplaced 0 9]"
}
if {[llength $far]} {
  fail "link pins beyond the south end: [lrange $far 0 9]"
}

# LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[dict exists $config $key]} {
    set layer [$tech findLayer [dict get $config $key]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      fail "$key = [dict get $config $key] is above $top_signal_layer"
    }
  }
}
if {![dict exists $config MAX_ROUTING_LAYER] || [dict get $config MAX_ROUTING_LAYER] ne $top_signal_layer} {
  fail "the flow's configuration does not route signals up to $top_signal_layer"
}
set high_wires 0
set supply_found {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_found [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  if {$supply} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wires above $top_signal_layer"
}
foreach layer $supply_layers {
  if {![dict exists $supply_found $layer]} {
    fail "the supply grid has nothing on $layer"
  }
}
puts "check_floorplan_node: supply on [lsort [dict keys $supply_found]]"

# SPARE CELLS
# The spare stage names every cell it adds spare_, so the leaf name tells them
# apart. A spare flop joins no chain and no clock tree until a change uses it.
proc is_spare {name} {
  string match spare_* [lindex [split $name /] end]
}

# The only driver of the net is a tie cell.
proc is_tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  expr {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]}
}

# Pins of a spare flop that are in use: an input that is not tied, or an
# output with a load.
proc used_pins {inst} {
  set used {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend used "$pin open"
      } elseif {![is_tied $net]} {
        lappend used "$pin on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads} {
        lappend used "$pin drives $loads pins"
      }
    }
  }
  return $used
}

set spare_cells 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} {
    incr spare_cells
    if {[regexp $register_pattern [[$inst getMaster] getName]]} {
      dict set spare_flops [$inst getName] $inst
    }
  }
}

# SCAN
# Chain i runs from scan_in[i] through flops of the top and the chains of
# tile i in order, and ends at scan_out[i]. The last chain holds cfg_clk
# flops alone. The synchronizer flops stay out.
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $register_pattern $master] || [dict exists $spare_flops [$inst getName]]} {
    continue
  }
  if {[regexp $scan_pattern $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {![regexp $unscanned [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops: [lrange $plain 0 4]"
}

# Follows a net through buffers and inverters to the scan inputs of flops,
# the scan inputs of tiles and the scan outputs that it reaches.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] getName] eq "det_tile" && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set spares_chained {}
for {set chain 0} {$chain <= $tile_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set tile_pins {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain branches or stops after $length flops ([llength $sinks] scan sinks)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq "det_tile"} {
      set pin [[$sink getMTerm] getName]
      lappend tile_pins "[$inst getName]/$pin"
      regexp {\[(\d+)\]} $pin -> tile_chain
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName]/scan_out\[$tile_chain\]"
        break
      }
      continue
    }
    if {[dict exists $spare_flops [$inst getName]]} {
      if {[dict exists $spares_chained [$inst getName]]} {
        fail "chain $chain meets the spare flop [$inst getName] a second time"
        break
      }
      dict set spares_chained [$inst getName] $chain
      fail "chain $chain passes the spare flop [$inst getName]"
    } elseif {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      fail "chain $chain meets [$inst getName] a second time or off the list"
      break
    } else {
      dict set scan_flops [$inst getName] 1
      incr length
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName], whose QN is open"
      break
    }
  }
  if {$chain < $tile_count} {
    set want {}
    foreach tile $tiles {
      if {[regexp "(?:^|\\.)u_tile_[format %02d $chain]\$" [$tile getName]]} {
        foreach mterm [[$tile getMaster] getMTerms] {
          if {[regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> bit]} {
            lappend want [list $bit "[$tile getName]/[$mterm getName]"]
          }
        }
      }
    }
    set want [lmap entry [lsort -integer -index 0 $want] {lindex $entry 1}]
    if {![llength $want] || $tile_pins ne $want} {
      fail "chain $chain passes [llength $tile_pins] tile chains, not those of tile $chain in order"
    }
  } elseif {[llength $tile_pins]} {
    fail "chain $chain, on cfg_clk, passes a tile"
  }
  lappend lengths $length
}
set left 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr left
  }
}
puts "check_floorplan_node: [dict size $scan_flops] scan flops of the top, chains of $lengths"
if {$left} {
  fail "$left scan flops are on no chain"
}
if {[$block findBTerm "scan_in\[[expr {$tile_count + 1}]\]"] ne "NULL"} {
  fail "more scan ports than the [expr {$tile_count + 1}] chains"
}

# SPARE FLOPS
# A change that puts a spare flop to use must also chain it, so a spare flop
# in use fails here. The tiles' spares are checked in the tile.
puts "check_floorplan_node: [dict size $spare_flops] spare flops of the top, $spare_cells spare cells in all"
dict for {name inst} $spare_flops {
  set used [used_pins $inst]
  if {[llength $used]} {
    fail "spare flop $name is in use ([join $used {, }])"
  }
}

if {[llength $failures]} {
  puts "check_floorplan_node: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan_node: PASS"
