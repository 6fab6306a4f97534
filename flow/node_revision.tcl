# REVISION TIES
# The 16 ties of the revision field are fixed in one row beside the ID read
# gates that they feed, bit 0 at the west end and each bit's high tie west
# of its low one, so that a metal change moves one short connection a bit.
# This waits for global placement, because the register block settles far
# from where the first placement or the floorplan would put it. Detailed
# placement then legalizes the gates around the fixed ties. The places are
# written to the results folder, in DEF orientations, for the spare check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ties {}
set width 0
set load_xs {}
set load_ys {}
for {set bit 0} {$bit < 8} {incr bit} {
  set bit_loaded 0
  foreach level {high low} {
    set tie [$block findInst u_regs.u_revision.u_tie_${level}_$bit]
    if {$tie eq "NULL"} {
      error "node_revision: no tie u_regs.u_revision.u_tie_${level}_$bit"
    }
    lappend ties $tie
    incr width [[$tie getMaster] getWidth]
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $tie} {
          lassign [[$load getInst] getLocation] x y
          lappend load_xs $x
          lappend load_ys $y
        }
      }
      if {[llength [[$iterm getNet] getITerms]] > 1} {
        incr bit_loaded
      }
    }
  }
  if {$bit_loaded != 1} {
    error "node_revision: bit $bit has $bit_loaded loaded ties"
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$load_xs] / [llength $load_xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$load_ys] / [llength $load_ys]}]

# FREE RUN OF SITES
# The row nearest the read gates' centroid with a run of sites for all 16
# ties that no fixed cell covers, searched outwards from the centroid.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && $inst ni $ties} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {taken x_min y_min x_max y_max} {
  foreach box $taken {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$box_x_min < $x_max && $box_x_max > $x_min && $box_y_min < $y_max && $box_y_max > $y_min} {
      return 1
    }
  }
  return 0
}

set rows [lsort -real -index 1 [lmap row [$block getRows] {
  list $row [expr {abs([[$row getBBox] yMin] - $centre_y)}]
}]]
set found ""
foreach entry [lrange $rows 0 40] {
  set row [lindex $entry 0]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set row_y [$row_box yMin]
  set start [expr {[$row_box xMin] + ($centre_x - $width / 2 - [$row_box xMin]) / $site_width * $site_width}]
  for {set step 0} {$step < 200 && $found eq ""} {incr step} {
    foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax] &&
          ![overlaps $taken $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
        set found [list $x $row_y [$row getOrient]]
        break
      }
    }
  }
  if {$found ne ""} break
}
if {$found eq ""} {
  error "node_revision: no free run of sites for the revision ties"
}

# PLACES
lassign $found x y orient
set table [open $::env(RESULTS_DIR)/revision_ties.txt w]
foreach tie $ties {
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  puts $table [format "%s %.3f %.3f %s" [$tie getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [dict get {R0 N MX FS MY FN R180 S} $orient]]
  incr x [[$tie getMaster] getWidth]
}
close $table
puts [format "node_revision: read gates around x %.3f, y %.3f; 16 ties fixed from x %.3f, y %.3f (%s)" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
  [expr {double([lindex $found 0]) / $dbu}] [expr {double($y) / $dbu}] $orient]
