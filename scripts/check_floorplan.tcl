# TARGETS
set targets {
  det_tile {
    utilization 62 utilization_band 3 aspect 2.0 aspect_band 0.1
    pin_edge west pin_layers {M2 M4} top_layer M5 chains 4 unscanned {}
  }
}
set register_pattern {^(DFF|SDF|DHL|DLL)}
set scan_pattern {^SDF}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_floorplan: FAIL, $text"
}

foreach name {CHECK_DEF CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: FAIL, $name names no file"
    exit 1
  }
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $targets $design]} {
  puts "check_floorplan: FAIL, no targets for $design"
  exit 1
}
set target [dict get $targets $design]

set config {}
set config_file [open $::env(CHECK_CONFIG)]
foreach line [split [read $config_file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set config $key $value
  }
}
close $config_file

# OUTLINE
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
puts [format "check_floorplan: outline %.3f x %.3f um, aspect %.3f" $width $height $aspect]
if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_band]} {
  fail [format "aspect %.3f is not %.1f:1" $aspect [dict get $target aspect]]
}

# UTILIZATION
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "check_floorplan: utilization %.1f%% (%.1f of %.1f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {abs($utilization - [dict get $target utilization]) > [dict get $target utilization_band]} {
  fail [format "utilization %.1f%% is not within %d points of %d%%" $utilization \
    [dict get $target utilization_band] [dict get $target utilization]]
}
if {$unplaced} {
  fail "$unplaced cells are not placed"
}

# PINS
set edge_coordinate [dict get {west xMin east xMax south yMin north yMax} [dict get $target pin_edge]]
set edge_value [$die $edge_coordinate]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set on_edge 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in [dict get $target pin_layers] && [$box $edge_coordinate] == $edge_value} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend misplaced [$bterm getName]
  }
}
puts "check_floorplan: $signal_pins pins, [llength $misplaced] off the [dict get $target pin_edge] edge or its layers"
if {[llength $misplaced]} {
  fail "pins not on the [dict get $target pin_edge] edge on [dict get $target pin_layers]: [lrange $misplaced 0 9]"
}

# LAYERS
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[dict exists $config $key]} {
    set layer [$tech findLayer [dict get $config $key]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      fail "$key = [dict get $config $key] is above [dict get $target top_layer]"
    }
  }
}
if {![dict exists $config MAX_ROUTING_LAYER]} {
  fail "the flow's configuration sets no MAX_ROUTING_LAYER"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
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
  fail "$high_wires wires above [dict get $target top_layer]"
}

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
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $register_pattern $master] || [dict exists $spare_flops [$inst getName]]} {
    continue
  }
  if {[regexp $scan_pattern $master]} {
    dict set scan_flops [$inst getName] 0
    continue
  }
  set exempt 0
  foreach pattern [dict get $target unscanned] {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops: [lrange $plain 0 4]"
}

# Follows a net through buffers and inverters to the scan inputs and scan
# outputs that it reaches.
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
      if {[[$iterm getMTerm] getName] eq "SI"} {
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

set chain_count [dict get $target chains]
set lengths {}
set spares_chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_name "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain branches or stops after $length flops ([llength $sinks] scan sinks)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne $scan_out_name} {
        fail "chain $chain ends at [$sink getName]"
      }
      set ended 1
      break
    }
    set inst [$sink getInst]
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
  lappend lengths $length
}
set left 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr left
  }
}
puts "check_floorplan: [dict size $scan_flops] scan flops, chains of $lengths"
if {$left} {
  fail "$left scan flops are on no chain"
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  fail "more scan ports than the $chain_count chains"
}

# SPARE FLOPS
# A change that puts a spare flop to use must also chain it, so a spare flop
# in use fails here.
puts "check_floorplan: [dict size $spare_flops] spare flops, $spare_cells spare cells in all"
dict for {name inst} $spare_flops {
  set used [used_pins $inst]
  if {[llength $used]} {
    fail "spare flop $name is in use ([join $used {, }])"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: PASS"
