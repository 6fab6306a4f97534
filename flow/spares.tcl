# SPARE PLAN
# The plan file of the level lists the kinds of a cluster and, for each
# region, the cells that it belongs to and its number of clusters. The spare
# check reads the same file.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set plan_file $::env(SPARE_PLAN)
set kinds {}
set regions {}
set sequential_pattern ""
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $fields] == 0} continue
  switch [lindex $fields 0] {
    distance   {}
    revision   {}
    sequential { set sequential_pattern [lindex $fields 1] }
    kind       { lappend kinds [lrange $fields 1 3] }
    region     { lappend regions [lrange $fields 1 end] }
    default    { error "spares: line not understood in $plan_file: $line" }
  }
}
close $channel
if {$sequential_pattern eq "" || [llength $kinds] == 0 || [llength $regions] == 0} {
  error "spares: $plan_file lacks its sequential, kind or region lines"
}

# OWN CELLS OF A REGION
# A pattern matches instance names, read without their escapes. One written
# cone:PATTERN stands for the logic that feeds the D pins of the matching
# flops, back to the next flop, because a region without registers of its
# own has only synthesis names.
proc is_sequential {inst pattern} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp $pattern [$master getName]]}
}

proc cone_cells {block flops pattern} {
  set found [dict create]
  set nets {}
  foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[is_sequential $driver $pattern] || [dict exists $found [$driver getName]]} continue
      dict set found [$driver getName] $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict values $found
}

proc region_cells {block patterns sequential_pattern} {
  set named {}
  set cones {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_* $name]} continue
    foreach pattern $patterns {
      if {[string match cone:* $pattern]} {
        if {[regexp [string range $pattern 5 end] $name]} {
          lappend cones $inst
        }
      } elseif {[regexp $pattern $name]} {
        lappend named $inst
      }
    }
  }
  if {[llength $cones] > 0} {
    lappend named {*}[cone_cells $block $cones $sequential_pattern]
  }
  return [lsort -unique $named]
}

# ANCHORS
# The region's cells are split into equal groups along its longer side, one
# group a cluster, and each cluster is anchored at the cell nearest its
# group's centroid, so that it lands on the region's logic and never inside
# a macro or a gap.
proc anchors {cells count} {
  set points [lmap inst $cells {
    lassign [$inst getLocation] x y
    list $x $y
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]

  set result {}
  set total [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $points [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set best ""
    set best_distance inf
    foreach point $group {
      set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    lappend result $best
  }
  return $result
}

# KINDS
# Every kind must name a cell with exactly one output, under a name that the
# spare check can read back from spare_REGION_CLUSTER_KIND_INDEX.
set masters [dict create]
foreach kind $kinds {
  lassign $kind kind_name master_name per_cluster
  if {![regexp {^[a-z0-9]+$} $kind_name] || [dict exists $masters $kind_name]} {
    error "spares: kind name $kind_name is not a new lowercase word in $plan_file"
  }
  if {![string is integer -strict $per_cluster] || $per_cluster < 1} {
    error "spares: kind $kind_name has a count of $per_cluster in $plan_file"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
      default { error "spares: $master_name has the pin [$mterm getName] of type [$mterm getIoType]" }
    }
  }
  if {$outputs != 1} {
    error "spares: $master_name has $outputs outputs"
  }
  if {$kind_name eq "tie"} {
    if {$inputs != 0 || $per_cluster != 1} {
      error "spares: the tie kind must be one cell without inputs"
    }
  } elseif {$inputs == 0} {
    error "spares: $master_name of kind $kind_name has no input to tie"
  }
  dict set masters $kind_name $master
}
if {![dict exists $masters tie]} {
  error "spares: $plan_file has no tie kind"
}

# CLUSTERS
# A cluster's cells are laid in rows of about 2.7 um from its anchor and
# legalized by detailed placement. The tie drives every spare input of the
# cluster on one net, and every output is left unconnected. Gates, the tie
# and its net are dont_touch, so that repair neither buffers, resizes nor
# removes them. The flops stay free, because the tree builder stops on a
# dont_touch flop (ODB-0370).
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set row_width [expr {round(2.7 * $dbu)}]

set created 0
foreach region $regions {
  lassign $region region_name cluster_count
  set patterns [lrange $region 2 end]
  set cells [region_cells $block $patterns $sequential_pattern]
  if {[llength $cells] < $cluster_count} {
    error "spares: region $region_name has [llength $cells] cells for $cluster_count clusters"
  }

  # The tree builder moves clock gates after this stage, so a cluster
  # anchored at one can end far from its region's logic.
  set anchor_cells {}
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend anchor_cells $inst
    }
  }

  set cluster 0
  foreach anchor [anchors $anchor_cells $cluster_count] {
    lassign $anchor anchor_x anchor_y
    set prefix spare_${region_name}_$cluster
    set tie [odb::dbInst_create $block [dict get $masters tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set members [list $tie]
    foreach kind $kinds {
      lassign $kind kind_name master_name per_cluster
      if {$kind_name eq "tie"} continue
      set master [dict get $masters $kind_name]
      for {set index 0} {$index < $per_cluster} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind_name}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }

    set x [expr {$anchor_x - $row_width / 2}]
    set y [expr {$anchor_y - ($anchor_y - [$core yMin]) % $site_height}]
    set row_start $x
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $row_start + $row_width} {
        set x $row_start
        incr y $site_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
      if {![is_sequential $inst $sequential_pattern]} {
        $inst setDoNotTouch 1
      }
      incr created
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  puts [format "spares: region %s, %d cells, %d clusters" $region_name [llength $cells] $cluster_count]
}
global_connect
puts "spares: $created spare cells from $plan_file"
