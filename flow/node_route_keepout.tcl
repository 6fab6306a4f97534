# TILE PIN EDGES
# About 400 tile pins enter along each pin edge, and the wires from the spine
# turn onto them in the first few microns. Global placement keeps the cells
# out of that strip, so that their own pins do not take those tracks. The
# blockage is soft because the row end caps lie in it, and later buffers may
# still be legalized there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_depth 5.4
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_tile"} continue
  set box [$inst getBBox]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[$box xMax] / double($dbu)}]
    set x_high [expr {$x_low + $keepout_depth}]
  } else {
    set x_high [expr {[$box xMin] / double($dbu)}]
    set x_low [expr {$x_high - $keepout_depth}]
  }
  create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
}
