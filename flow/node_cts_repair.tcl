# SRAM CLOCK PINS ON THE REGISTER TREE
# An SRAM clock pin loads a net with 25 fF, which slowed every register under
# the net that it joined. Each SRAM now hangs on a buffer of its own, tapped
# so that the SRAM is clocked NODE_SRAM_CLOCK_LEAD ps (at FF) ahead of the
# median register, since its inputs need about 50 ps of hold. Its read data
# have 218 ps from the clock, so a larger lead moves hold to the read side.
set block [ord::get_db_block]
set sram_clock_lead [expr {[info exists ::env(NODE_SRAM_CLOCK_LEAD)] ? $::env(NODE_SRAM_CLOCK_LEAD) : 60}]
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc early_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

foreach sram_pin $::sram_clock_pins {
  lassign $sram_pin inst_name root_name
  set sram_iterm [[$block findInst $inst_name] findITerm clk]
  set sram_box [$sram_iterm getBBox]
  set sram_x [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
  set sram_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

  set root [$block findNet $root_name]
  set nets [list $root]
  set parent [dict create [$root getName] ""]
  set best_net ""
  set best_distance inf
  set register_arrivals {}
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
            dict set parent [[$output getNet] getName] [$net getName]
          }
        }
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        lappend register_arrivals [early_arrival $iterm]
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

  set register_arrivals [lsort -real $register_arrivals]
  set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
  set target [expr {$median - $sram_clock_lead}]

  set buffer_name "[string map {. _} $inst_name]_clkbuf"
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $sram_iterm connect $sram_net

  # The way from a net of the tree to the SRAM can take far more than the
  # buffer's own delay. Every net from the nearest register's leaf up to the
  # root is tried, with the buffer at the SRAM and at the net's driver, and
  # the tap nearest the aim is kept.
  set sram_pin_name [get_pins $inst_name/clk]
  set candidates {}
  set name [$best_net getName]
  while {$name ne ""} {
    set tap_net [$block findNet $name]
    [$buffer findITerm A] connect $tap_net
    set places [list [list [$sram_box xMin] [$sram_box yMin]]]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [[$iterm getInst] getBBox]
        lappend places [list [$driver_box xMin] [$driver_box yMin]]
      }
    }
    foreach place $places {
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set sram_arrival [get_property $sram_pin_name arrival_min_rise]
      lappend candidates [list [expr {abs($sram_arrival - $target)}] $name $sram_arrival $place]
    }
    [$buffer findITerm A] disconnect
    set name [dict get $parent $name]
  }
  lassign [lindex [lsort -real -index 0 $candidates] 0] gap name sram_arrival location
  [$buffer findITerm A] connect [$block findNet $name]
  $buffer setLocation {*}$location
  puts [format "%s/clk on its own buffer from %s: %.1f ps at FF against the registers' median of %.1f ps, %.1f um from its nearest register" \
    $inst_name $name $sram_arrival $median [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach sram_pin $::sram_clock_pins {
  set pin [get_pins [lindex $sram_pin 0]/clk]
  puts [format "%s/clk arrival %.1f ps at FF, %.1f ps at SS" [lindex $sram_pin 0] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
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
