# FIRST PLACEMENT
# Chains are ordered by location, so the cells need places first. The pins
# are fixed at the floorplan, which makes the flow skip this placement.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY) -skip_io
}

# CHAINS
# Flops are dealt into equal horizontal bands, south to north, one chain a
# band. Each band is walked east along its lower half and back west along
# its upper half, so that a chain starts and ends near the west edge. Spare
# flops join no chain until they are used.
set chain_count $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

proc connect_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $chain_count}]
  set band [lrange $flops $first [expr {$last - 1}]]
  set half [expr {[llength $band] / 2}]
  set eastward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set westward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [concat $eastward $westward]
  set first $last

  set net [connect_port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The tie and its buffers are removed, and the
  # port moves to the output of the last flop of the chain.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    set driver "NULL"
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    set tied "NULL"
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set tied [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
