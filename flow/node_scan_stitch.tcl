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

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to,
# through clock gates, buffers and inverters. Spare flops join no chain
# until they are used.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    core_clk { lappend core_flops [list $inst $x $y] }
    cfg_clk  { lappend cfg_flops [list $inst $x $y] }
    default  { error "node_scan_stitch: [$inst getName] is on neither clock" }
  }
}

# Walks a group of flops east along its lower half and back west along its
# upper half, so that the walk starts and ends on the same side.
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "node_scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# A net that lost its last reader goes, with a tie cell or buffer that drove
# only it, and so on back to the first driver that still serves others.
proc drop_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne "NULL" && [regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_unread $old
  }
  $iterm connect $net
}

# Threads the flops onto the chain that arrives on net and returns the net of
# the last output.
proc thread_flops {block net order} {
  foreach entry $order {
    set inst [lindex $entry 0]
    reconnect [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  return $net
}

# The RTL ties each scan_out low. The tie goes, and the port takes the end of
# its chain.
proc end_chain {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set tied [$bterm getNet]
  $bterm disconnect
  drop_unread $tied
  $bterm connect $net
}

# CORE_CLK CHAINS
# Chain i runs from scan_in[i] through a band of the top's own flops and then
# through the chains of tile i, and ends at scan_out[i]. The flops are dealt
# into bands from south to north, and the bands go to the tiles in the same
# order, so that each hop to a tile stays short.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "det_tile"} {
    regexp {(?:^|\.)u_tile_(\d+)$} [$inst getName] -> number
    lassign [$inst getLocation] x y
    lappend tiles [list $inst $x $y [scan $number %d]]
  }
}
set tile_count [llength $tiles]
set tile_chains 0
foreach mterm [[[lindex $tiles 0 0] getMaster] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr tile_chains
  }
}
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
set by_place [lsort -integer -index 2 [lsort -integer -index 1 $tiles]]

set first 0
set band_index 0
foreach tile_entry $by_place {
  lassign $tile_entry tile x y chain
  set last [expr {($band_index + 1) * $total / $tile_count}]
  set band [lrange $core_flops $first [expr {$last - 1}]]
  set first $last
  incr band_index

  set net [thread_flops $block [port_net $block "scan_in\[$chain\]"] [serpentine $band]]
  for {set tile_chain 0} {$tile_chain < $tile_chains} {incr tile_chain} {
    reconnect [$tile findITerm "scan_in\[$tile_chain\]"] $net
    set output [$tile findITerm "scan_out\[$tile_chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$tile getName]_scan_out_$tile_chain"]
      $output connect $net
    }
  }
  end_chain $block "scan_out\[$chain\]" $net
  puts "node_scan_stitch: chain $chain has [llength $band] top flops and the $tile_chains chains of [$tile getName]"
}

# CFG_CLK CHAIN
set net [thread_flops $block [port_net $block "scan_in\[$tile_count\]"] [serpentine $cfg_flops]]
end_chain $block "scan_out\[$tile_count\]" $net
puts "node_scan_stitch: chain $tile_count has [llength $cfg_flops] cfg_clk flops"
