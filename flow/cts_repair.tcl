# SCAN CHAINS BY CLOCK LEAF
# Stitched by location, half of the shift hops join flops under different
# parents of the tree, and their skew after reconvergence pessimism (7 to 17
# ps at FF) costs a hold buffer each. Before any hold repair, the inner flops
# of every chain are threaded again, leaf after leaf, with the leaves of one
# parent together. TILE_SCAN_RESTITCH=0 keeps the chains of the placement.
#
# The placement repair has put inverter pairs and buffers into some hops, so
# a hop is followed through both. Each flop keeps the net that fed the next
# SI in the first stitch, whether its QN net or one behind such a pair or
# buffer, and that net feeds its new successor. The chain's inversions and
# the repair's load isolation on QN thus stay as they were.
proc restitch_scan_chains {} {
  set block [ord::get_db_block]

  # Scan ends that a net reaches through buffers and inverters, each with
  # the net on which it was found
  proc scan_ends {net} {
    set ends {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ends [list port $bterm $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend ends [list flop $inst $net]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    return $ends
  }

  # The leaf's parent is the net at the input of its buffer.
  proc clock_keys {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set parent [$leaf getName]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[[$iterm getInst] findITerm A] getNet] getName]
      }
    }
    return [list [$leaf getName] $parent]
  }

  # Hop cost in um of wire. A change of leaf adds 2 and one of parent 20, so
  # a walk takes up to about 20 um more wire to stay under one parent.
  proc hop_cost {a b} {
    global flop_x flop_y flop_leaf flop_parent
    set cost [expr {abs($flop_x($a) - $flop_x($b)) + abs($flop_y($a) - $flop_y($b))}]
    if {$flop_leaf($a) ne $flop_leaf($b)} {
      set cost [expr {$cost + 2.0}]
    }
    if {$flop_parent($a) ne $flop_parent($b)} {
      set cost [expr {$cost + 20.0}]
    }
    return $cost
  }

  proc nearest {from candidates} {
    set best ""
    foreach index $candidates {
      set cost [hop_cost $from $index]
      if {$best eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    return $best
  }

  proc count_changes {order array_name} {
    upvar #0 $array_name key
    set count 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      if {$key($a) ne $key($b)} {
        incr count
      }
    }
    return $count
  }

  array set totals {leaf_before 0 leaf_after 0 parent_before 0 parent_after 0 wire_before 0 wire_after 0}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    # Trace
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set feeds {}
    while 1 {
      set ends [scan_ends $net]
      if {[llength $ends] != 1} {
        error "scan chain $chain: [llength $ends] scan ends after [llength $flops] flops"
      }
      lassign [lindex $ends 0] kind end found
      if {[llength $flops] > 0} {
        lappend feeds $found
      }
      if {$kind eq "port"} {
        if {[$end getName] ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at [$end getName]"
        }
        break
      }
      lappend flops $end
      set net [[$end findITerm QN] getNet]
    }
    set last [expr {[llength $flops] - 1}]
    if {$last < 2} {
      error "scan chain $chain has [llength $flops] flops"
    }
    global flop_x flop_y flop_leaf flop_parent
    array unset flop_x
    array unset flop_y
    array unset flop_leaf
    array unset flop_parent
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set flop_x($index) [expr {$x / 1000.0}]
      set flop_y($index) [expr {$y / 1000.0}]
      lassign [clock_keys $inst] flop_leaf($index) flop_parent($index)
      incr index
    }

    # Order: nearest parent, then nearest leaf in it, then nearest flop
    set rest {}
    for {set index 1} {$index < $last} {incr index} {
      lappend rest $index
    }
    set order {0}
    set current 0
    while {[llength $rest] > 0} {
      set parent $flop_parent([nearest $current $rest])
      while {[llength [set in_parent [lmap index $rest {expr {$flop_parent($index) eq $parent ? $index : [continue]}}]]] > 0} {
        set leaf $flop_leaf([nearest $current $in_parent])
        while {[llength [set in_leaf [lmap index $rest {expr {$flop_leaf($index) eq $leaf ? $index : [continue]}}]]] > 0} {
          set current [nearest $current $in_leaf]
          lappend order $current
          set rest [lsearch -all -inline -not -exact $rest $current]
        }
      }
    }
    lappend order $last

    # The walk leaves stragglers, so reversals of a stretch that lower the
    # summed hop cost are taken until none is left. Both ends stay in place.
    set size [llength $order]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i 0} {$i < $size - 3} {incr i} {
        set a [lindex $order $i]
        set b [lindex $order [expr {$i + 1}]]
        set cost_ab [hop_cost $a $b]
        for {set j [expr {$i + 2}]} {$j < $size - 1} {incr j} {
          set c [lindex $order $j]
          set d [lindex $order [expr {$j + 1}]]
          if {[hop_cost $a $c] + [hop_cost $b $d] < $cost_ab + [hop_cost $c $d] - 1e-6} {
            set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
                         [lrange $order [expr {$j + 1}] end]]
            set b [lindex $order [expr {$i + 1}]]
            set cost_ab [hop_cost $a $b]
            set improved 1
          }
        }
      }
    }

    # Reconnect. Every flop but the last feeds exactly one SI again, so no
    # repeater is left without a load.
    set moved 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set scan_input [[lindex $flops $to] findITerm SI]
      set feed [lindex $feeds $from]
      if {[$scan_input getNet] eq $feed} continue
      $scan_input disconnect
      $scan_input connect $feed
      incr moved
    }

    set before [lsort -integer [array names flop_x]]
    set wire_before 0.0
    set wire_after 0.0
    foreach a [lrange $before 0 end-1] b [lrange $before 1 end] {
      set wire_before [expr {$wire_before + abs($flop_x($a) - $flop_x($b)) + abs($flop_y($a) - $flop_y($b))}]
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      set wire_after [expr {$wire_after + abs($flop_x($a) - $flop_x($b)) + abs($flop_y($a) - $flop_y($b))}]
    }
    set totals(leaf_before) [expr {$totals(leaf_before) + [count_changes $before flop_leaf]}]
    set totals(leaf_after) [expr {$totals(leaf_after) + [count_changes $order flop_leaf]}]
    set totals(parent_before) [expr {$totals(parent_before) + [count_changes $before flop_parent]}]
    set totals(parent_after) [expr {$totals(parent_after) + [count_changes $order flop_parent]}]
    set totals(wire_before) [expr {$totals(wire_before) + $wire_before}]
    set totals(wire_after) [expr {$totals(wire_after) + $wire_after}]
    puts "scan chain $chain threaded by clock leaf, $size flops, $moved SI pins moved"
  }
  puts "scan hops between clock leaves: $totals(leaf_before) before, $totals(leaf_after) after"
  puts "scan hops between parents of leaves: $totals(parent_before) before, $totals(parent_after) after"
  puts [format "scan hop length, flop to flop: %.0f um before, %.0f um after" $totals(wire_before) $totals(wire_after)]
}

set restitch $::env(TILE_SCAN_RESTITCH)
if {$restitch && !$::env(TILE_SCAN_RESTITCH_AFTER_SETUP)} {
  restitch_scan_chains
}

# PORT BUDGETS AGAINST THE TREE
# The SDC places its port delays at the mean clock arrival once the tree is
# marked as built, so it is read again before any timing repair.
set ::clock_tree_built 1
foreach sdc_file $::env(TILE_SDC_FILES) {
  source $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAKAGE IN SIZING
# The repairs price area and slack but not leakage, and each threshold
# voltage step costs ten times the leakage. TILE_SIZING_LEAKAGE_LIMIT bars
# sizing to cells that leak more than that many times the cell they replace,
# which keeps LVT cells out of SLVT and still allows drive steps.
if {$::env(TILE_SIZING_LEAKAGE_LIMIT) ne ""} {
  set_opt_config -limit_sizing_leakage $::env(TILE_SIZING_LEAKAGE_LIMIT)
}

# REPAIR
# With TILE_SCAN_RESTITCH_AFTER_SETUP=1 the setup repair runs on the chains
# of the placement, and the chains are threaded again ahead of the hold
# repair alone. The setup repair then takes the course of the placement's
# netlist and not that of the restitched one.
if {$restitch && $::env(TILE_SCAN_RESTITCH_AFTER_SETUP)} {
  repair_timing_helper -setup
  restitch_scan_chains
  estimate_parasitics -placement
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK TREE REPORT
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_worst_slack -max
report_worst_slack -min
report_tns -max
