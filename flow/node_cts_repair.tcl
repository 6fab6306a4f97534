# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the tree that its old net now drives, beside the
# leaf of its nearest register.
set block [ord::get_db_block]
foreach sram_pin $::sram_clock_pins {
  lassign $sram_pin inst_name root_name
  set sram_iterm [[$block findInst $inst_name] findITerm clk]
  set sram_box [$sram_iterm getBBox]
  set sram_x [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
  set sram_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

  set nets [list [$block findNet $root_name]]
  set best_net ""
  set best_distance inf
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sram_x) +
                            abs(([$box yMin] + [$box yMax]) / 2 - $sram_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_net $net
        }
      }
    }
  }
  if {$best_net eq ""} {
    error "no register tree found under $root_name for $inst_name"
  }

  # The SRAM inputs need about 50 ps of hold, so the pin joins the net one
  # buffer above that leaf and is clocked a little ahead of its registers.
  foreach iterm [$best_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set best_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $sram_iterm connect $best_net
  puts [format "%s/clk joins %s, %.1f um from its nearest register" $inst_name \
    [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source [file join [file dirname [info script]] node_cts_restitch.tcl]

# PORT BUDGETS AGAINST THE TREE
# The SDC places its port delays at the mean clock arrival once the tree is
# marked as built, so it is read again before any timing repair.
set ::clock_tree_built 1
foreach sdc_file $::env(NODE_SDC_FILES) {
  source $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BEFORE REPAIR
report_clock_latency -scenes slow
report_clock_latency -scenes slow -include_internal_latency
report_clock_latency -scenes fast -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max

# REPAIR
repair_timing_helper {*}[expr {[info exists ::env(NODE_CTS_REPAIR_ARGS)] ? $::env(NODE_CTS_REPAIR_ARGS) : ""}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AFTER REPAIR
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_skew -setup -scenes slow -include_internal_latency
report_clock_skew -hold -scenes fast -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_cell_usage
