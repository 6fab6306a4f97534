# SCAN CHAINS BY CLOCK LEAF
# A shift hop from QN to SI has no logic, so any skew between two flops on
# different clock leaves misses hold and takes hold buffers. Each chain keeps
# its flops and its two ends, and its inner flops are threaded again one leaf
# net after another. A chain of the top ends at a tile, one of the tile at its
# scan_out port.
proc scan_next {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_port_end {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc drop_buffers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Orders a group of flops along a serpentine of their clusters: clusters are
# walked east along the lower half and back west along the upper half, and
# the flops of a cluster in the same direction.
proc cluster_order {flops key_of} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [$key_of $inst] $inst
  }
  set placed {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend placed [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]] \
                  [lsort -integer -decreasing -index 1 [lrange $placed $half end]]] \
          direction {-increasing -decreasing} {
    foreach group $part {
      set members [lmap inst [lindex $group 0] {list $inst {*}[$inst getLocation]}]
      foreach entry [lsort -integer $direction -index 1 $members] {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc parent_net {inst} {
  foreach iterm [[leaf_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return [leaf_net $inst]
}

# Leaves under one parent buffer stay together, so a hop between leaves is
# mostly a hop between siblings.
proc leaf_order {flops} {
  set order {}
  set parents {}
  foreach inst [cluster_order $flops parent_net] {
    set parent [parent_net $inst]
    if {![dict exists $parents $parent]} {
      dict set parents $parent {}
    }
    dict lappend parents $parent $inst
  }
  dict for {parent members} $parents {
    lappend order {*}[cluster_order $members leaf_net]
  }
  return $order
}

# A hop between two clock gates' branches, or between a gated and a free
# flop, sees the gate and the buffers below it on one side only, and the
# derates on them take about 20 ps of hold at FF. The flops of each gate
# therefore stay together, and the groups follow one another along the
# serpentine.
proc gate_of {inst} {
  set net [leaf_net $inst]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return free
}

proc branch_order {flops} {
  set gates {}
  foreach inst [cluster_order $flops gate_of] {
    dict lappend gates [gate_of $inst] $inst
  }
  set order {}
  dict for {gate members} $gates {
    lappend order {*}[leaf_order $members]
  }
  return $order
}

set block [ord::get_db_block]
set hops_before 0
set hops_after 0
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set regular 1
  while 1 {
    set next [scan_next $net]
    if {[llength $next] == 0 && [llength $flops] > 0 && [scan_port_end $net]} break
    if {[llength $next] != 1} {
      set regular 0
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] isBlock]} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {!$regular || [llength $flops] < 3} {
    puts "scan chain $chain kept as stitched"
    continue
  }

  set leaves [lmap inst $flops {[[$inst findITerm CLK] getNet] getName}]
  for {set index 1} {$index < [llength $leaves]} {incr index} {
    if {[lindex $leaves $index] ne [lindex $leaves [expr {$index - 1}]]} {
      incr hops_before
    }
  }

  set inner [branch_order [lrange $flops 1 end-1]]
  set order [list [lindex $flops 0] {*}$inner [lindex $flops end]]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set si [[lindex $order $index] findITerm SI]
    set old [$si getNet]
    $si disconnect
    drop_buffers $old
    $si connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
  }

  set leaves [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]
  for {set index 1} {$index < [llength $leaves]} {incr index} {
    if {[lindex $leaves $index] ne [lindex $leaves [expr {$index - 1}]]} {
      incr hops_after
    }
  }
}
puts "scan hops between clock leaves: $hops_before before, $hops_after after"
