# openroad -exit -no_init scripts/check_landing.tcl, with LANDING_INPUT (a DEF, or a database),
# LANDING_SOURCES and, for a DEF, TILE_LEF set
set tile_master det_tile
set report_limit 10

proc fail_now {text} {
  puts "check_landing: FAIL, $text"
  exit 1
}

foreach name {LANDING_INPUT LANDING_SOURCES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail_now "$name names no file"
  }
}

# LANDING POINTS
# The tile's [power] sources, one array of {layer x y} for each rail.
set points {}
set source_file [open $::env(LANDING_SOURCES)]
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set line_number 0
foreach line [split [read $source_file] \n] {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\]\s*$} $line]} {
    continue
  }
  if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
    fail_now "line $line_number of $::env(LANDING_SOURCES) is not a source list"
  }
  set pattern "^\\s*\\\[\"(\\w+)\",\\s*$number,\\s*$number\\\]\\s*(?:,|$)"
  while {[string trim $body] ne ""} {
    if {![regexp -indices $pattern $body whole]} {
      fail_now "line $line_number of $::env(LANDING_SOURCES) has an unreadable point near '[string range [string trim $body] 0 30]'"
    }
    regexp $pattern $body -> layer x y
    dict lappend points $net [list $layer $x $y]
    set body [string range $body [expr {[lindex $whole 1] + 1}] end]
  }
}
close $source_file
if {![dict exists $points VDD] || ![dict exists $points VSS]} {
  fail_now "$::env(LANDING_SOURCES) has no sources for both VDD and VSS"
}

# DESIGN
if {[string match *.odb $::env(LANDING_INPUT)]} {
  read_db $::env(LANDING_INPUT)
} else {
  if {![info exists ::env(TILE_LEF)] || ![file exists $::env(TILE_LEF)]} {
    fail_now "TILE_LEF names no file"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(TILE_LEF)
  read_def $::env(LANDING_INPUT)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "det_node"} {
  fail_now "$::env(LANDING_INPUT) holds no det_node"
}
set dbu [$block getDbUnitsPerMicron]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
if {![llength $tiles]} {
  fail_now "no $tile_master instance in $::env(LANDING_INPUT)"
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
set master [[lindex $tiles 0] getMaster]

# TILE STRAPS
# Every point must lie on a supply pin shape of its own rail in the tile's
# abstract, or it feeds nothing.
dict for {net entries} $points {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail_now "$tile_master has no pin $net"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach entry $entries {
    lassign $entry layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$shape_layer eq $layer && $x1 <= $px && $px <= $x2 && $y1 <= $py && $py <= $y2} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail_now "$net point ($x, $y) is not on a $layer pin shape of $tile_master"
    }
  }
}

# TOP GRID
# Vias and straps of each rail, filed by 2 um bands of y.
set band [expr {2 * $dbu}]
set vias {}
set straps {}
proc file_box {store_name key y1 y2 box} {
  upvar $store_name store
  for {set index [expr {$y1 / $::band}]} {$index <= $y2 / $::band} {incr index} {
    dict lappend store "$key,$index" $box
  }
}

set pin_layer [lindex [dict get $points VDD] 0 0]
set strap_layer ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail_now "no net $net_name in $::env(LANDING_INPUT)"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne $pin_layer} {
          continue
        }
        set strap_layer [[$via getTopLayer] getName]
        file_box vias $net_name [$box yMin] [$box yMax] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        file_box straps "$net_name,[[$box getTechLayer] getName]" [$box yMin] [$box yMax] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$strap_layer eq ""} {
  fail_now "the supply nets have no via from $pin_layer up"
}

proc covers {store key x y} {
  set index [expr {$y / $::band}]
  if {![dict exists $store "$key,$index"]} {
    return 0
  }
  foreach box [dict get $store "$key,$index"] {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Tile coordinates to the top's, by the instance's orientation.
proc place_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
    MY { list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}] }
    MX { list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}] }
    R180 { list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] }
    default { fail_now "[$inst getName] is [$inst getOrient], which this check does not map" }
  }
}

# LANDINGS
set missing {}
set checked 0
foreach tile $tiles {
  dict for {net entries} $points {
    foreach entry $entries {
      lassign $entry layer x y
      lassign [place_point $tile [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] top_x top_y
      incr checked
      set lacks {}
      if {![covers $vias $net $top_x $top_y]} {
        lappend lacks "$layer-$strap_layer via"
      }
      if {![covers $straps "$net,$strap_layer" $top_x $top_y]} {
        lappend lacks "$strap_layer strap"
      }
      if {[llength $lacks]} {
        lappend missing [format "%s %s (%s, %s) at (%.3f, %.3f) has no %s" [$tile getName] $net \
          $x $y [expr {double($top_x) / $dbu}] [expr {double($top_y) / $dbu}] [join $lacks " and no "]]
      }
    }
  }
}

set per_tile [expr {[llength [dict get $points VDD]] + [llength [dict get $points VSS]]}]
puts [format "check_landing: %d tiles x %d points (VDD %d, VSS %d), %d %s-%s landings checked" \
  [llength $tiles] $per_tile [llength [dict get $points VDD]] [llength [dict get $points VSS]] \
  $checked $pin_layer $strap_layer]
if {[llength $missing]} {
  foreach text [lrange $missing 0 [expr {$report_limit - 1}]] {
    puts "check_landing: FAIL, $text"
  }
  fail_now "[llength $missing] of $checked landings missing"
}
puts "check_landing: PASS"
