source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# RVT VIEWS
# With VT_SWAP_RVT set, the platform's RVT abstracts and timing views are
# read into this session, so that LVT cells can move on to their RVT twins.
# The flow reads no RVT views of its own.
set rvt_pass [expr {[info exists ::env(VT_SWAP_RVT)] && $::env(VT_SWAP_RVT)}]
if {$rvt_pass} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach {corner process} {slow SS fast FF} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $::env(LIB_DIR)/asap7sc7p5t_${group}_RVT_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $::env(LIB_DIR)/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
  }
}

# PARASITICS
# The extraction of the final report, read once for each corner. A swap
# changes no wire, so these hold for the whole stage.
set stem $::env(RESULTS_DIR)/6_1_vt_swap
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

# CONSTRAINTS
# The committed SDC files are read again with the tree marked as built and
# the parasitics in place, so the port budgets count from the mean clock
# arrival, as in sign-off.
set ::clock_tree_built 1
foreach sdc_file $::env(VT_SWAP_SDC) {
  source $sdc_file
}
set_propagated_clock [all_clocks]

# MARGINS
# Setup keeps the stage's own floor at every corner (slack against the SDC's
# uncertainty and derates), hold the flow's hold margin. The setup floor is
# above the flow's margin, because sign-off and flat timing read the same
# paths a few ps apart from this session (Top-level floorplan notes, N6).
# A design that starts below a floor may not get worse.
set setup_margin [expr {[info exists ::env(VT_SWAP_SETUP_FLOOR)] ? $::env(VT_SWAP_SETUP_FLOOR) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]

proc electrical_faults {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

proc leakage {scene} {
  lindex [sta::design_power [sta::find_scene $scene]] 2
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set setup_ss_before [worst_slack -max -scene slow]
set hold_ff_before [worst_slack -min -scene fast]
set faults_before [electrical_faults]
set leakage_before [leakage slow]
set setup_floor [expr {min($setup_margin, $setup_before)}]
set hold_floor [expr {min($hold_margin, $hold_before)}]
puts "vt_swap: setup WNS $setup_before, hold WNS $hold_before, electrical faults $faults_before"

proc margins_met {} {
  expr {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor \
    && [electrical_faults] <= $::faults_before}
}

# CANDIDATES
# Every SLVT function cell with an LVT twin of the same footprint, and in the
# second pass every LVT one with an RVT twin. Spares,
# untouchable cells and cells on a clock net keep their flavour. A register
# is kept too, because its clock pin load moves the tree's arrivals and with
# them the register at the mean arrival, from which the SDC counts the port
# budgets: ten swapped registers moved the tile's port hold by 0.4 ps. The
# same holds for RVT registers, whose clock pin is about 3% lighter than the
# LVT one (DFFHQNx1 at TT) and whose clock-to-output and setup time grow.
set db [ord::get_db]
set block [ord::get_db_block]

# PORT PATHS
# With VT_SWAP_KEEP_PORT_PATHS set, every cell on a path from an input port
# or to an output port keeps its flavour, and so does every load on a net of
# the output cone, whose pin capacitance counts into the port's arcs. The
# block's Liberty and abstract carry only those arcs, so the swap leaves
# them as they were, and the level above sees the same views.
set port_cells [dict create]

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

if {[info exists ::env(VT_SWAP_KEEP_PORT_PATHS)] && $::env(VT_SWAP_KEEP_PORT_PATHS)} {
  # Input cone, forward from the ports to the first register
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [is_signal [$bterm getNet]]} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $port_cells [$inst getName]]} {
        continue
      }
      dict set port_cells [$inst getName] 1
      if {[is_register $inst]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [is_signal [$out getNet]]} {
          lappend nets [$out getNet]
        }
      }
    }
  }

  # Output cone, backward from the ports to the last register, with every
  # load on its nets
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [is_signal [$bterm getNet]]} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set port_cells [$inst getName] 1
      if {[$iterm getIoType] ne "OUTPUT" || [is_register $inst]} {
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in getIoType] eq "INPUT" && [is_signal [$in getNet]]} {
          lappend nets [$in getNet]
        }
      }
    }
  }
  puts "vt_swap: [dict size $port_cells] cells on port paths or loading them"
}

# A function cell of one flavour with a twin of the same footprint in the
# other, with its worst setup slack. Spares, untouchable cells, cells on a
# clock net (registers included), tie and tap cells keep their flavour.
proc candidates {from to} {
  set ::skipped 0
  set ::port_kept 0
  set rows {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp "^(.+)_ASAP7_75t_${from}\$" [$master getName] -> base]
        || [regexp {^(TIE|TAPCELL)} $base]} {
      continue
    }
    set twin [$::db findMaster ${base}_ASAP7_75t_$to]
    if {$twin ne "NULL" && ([$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight])} {
      set twin NULL
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$twin eq "NULL" || $on_clock || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      incr ::skipped
      continue
    }
    if {[dict exists $::port_cells [$inst getName]]} {
      incr ::port_kept
      continue
    }
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend rows [list $inst $master $twin $slack]
  }
  lsort -real -decreasing -index 3 $rows
}

set candidates [candidates SL L]
puts "vt_swap: [llength $candidates] SLVT cells to try, $skipped kept by rule, $port_kept on port paths"

# SWAP
# Cells go to LVT in batches in order of slack, widest first. A batch that
# breaks a margin is undone and tried again in halves, down to single cells,
# each of which is then kept SLVT.
set moved {}
set kept 0
set checks 0

proc try_batch {batch} {
  foreach row $batch {
    [lindex $row 0] swapMaster [lindex $row 2]
  }
  incr ::checks
  if {[margins_met]} {
    foreach row $batch {
      lappend ::moved $row
    }
    return
  }
  foreach row $batch {
    [lindex $row 0] swapMaster [lindex $row 1]
  }
  if {[llength $batch] == 1} {
    incr ::kept
    return
  }
  set half [expr {[llength $batch] / 2}]
  try_batch [lrange $batch 0 $half-1]
  try_batch [lrange $batch $half end]
}

set batch_size [expr {[info exists ::env(VT_SWAP_BATCH)] ? $::env(VT_SWAP_BATCH) : 64}]
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  try_batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
}
set slvt_moved [llength $moved]
set slvt_kept $kept
set slvt_skipped $skipped
set slvt_port_kept $port_kept

# LVT TO RVT
# The second pass works on what the first left, under the same floors and
# rules, and the cells it just moved to LVT may go on to RVT.
if {$rvt_pass} {
  set leakage_between [leakage slow]
  set candidates [candidates L R]
  puts "vt_swap: [llength $candidates] LVT cells to try, $skipped kept by rule, $port_kept on port paths"
  set kept 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    try_batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
  }
}

# RESULT
# The constraints and parasitics are read again, so the figures below come
# from a full timing update and port budgets placed anew, rather than from
# the incremental update that judged the swaps.
foreach sdc_file $::env(VT_SWAP_SDC) {
  source $sdc_file
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set setup_ss_after [worst_slack -max -scene slow]
set hold_ff_after [worst_slack -min -scene fast]
set faults_after [electrical_faults]
set leakage_after [leakage slow]
# The full update differs from the incremental one in the last digits (a
# few 1e-6 ps), so the floors get 0.01 ps of tolerance here.
set tolerance 0.01
if {$setup_after < $setup_floor - $tolerance || $hold_after < $hold_floor - $tolerance
    || $faults_after > $faults_before} {
  error "vt_swap: margins broken after the swap (setup $setup_after, hold $hold_after, electrical faults $faults_after)"
}

set list_file [open $::env(REPORTS_DIR)/6_1_vt_swap.csv w]
puts $list_file "instance,old_master,new_master"
foreach row [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $moved] {
  puts $list_file "[[lindex $row 0] getName],[[lindex $row 1] getName],[[lindex $row 2] getName]"
}
close $list_file

set summary [open $::env(REPORTS_DIR)/6_1_vt_swap.rpt w]
puts $summary "moved to LVT          $slvt_moved"
puts $summary "kept SLVT by margin   $slvt_kept"
puts $summary "kept SLVT by rule     $slvt_skipped"
puts $summary "kept SLVT, port paths $slvt_port_kept"
if {$rvt_pass} {
  puts $summary "moved to RVT          [expr {[llength $moved] - $slvt_moved}]"
  puts $summary "kept LVT by margin    $kept"
  puts $summary "kept LVT by rule      $skipped"
  puts $summary "kept LVT, port paths  $port_kept"
  puts $summary [format "leakage at SS after the LVT pass (uW) %.2f" [expr {$leakage_between * 1e6}]]
}
puts $summary [format "setup floor (ps)      %.2f" $setup_floor]
puts $summary [format "hold floor (ps)       %.2f" $hold_floor]
puts $summary "timing checks         $checks"
puts $summary [format "setup WNS at SS (ps)  %.2f -> %.2f" $setup_ss_before $setup_ss_after]
puts $summary [format "hold WNS at FF (ps)   %.2f -> %.2f" $hold_ff_before $hold_ff_after]
puts $summary [format "setup WNS, all (ps)   %.2f -> %.2f" $setup_before $setup_after]
puts $summary [format "hold WNS, all (ps)    %.2f -> %.2f" $hold_before $hold_after]
puts $summary "electrical faults     $faults_before -> $faults_after"
puts $summary [format "leakage at SS (uW)    %.2f -> %.2f" [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_1_vt_swap.rpt]

orfs_write_db $stem.odb
