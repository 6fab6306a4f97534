source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# CELLS BY KIND
# Each step names the cells that it adds, so the prefix tells the kind.
set kinds {
  input port_buffer output port_buffer
  load_slew electrical_repair max_length electrical_repair max_cap electrical_repair
  split electrical_repair wire electrical_repair
  rebuffer timing_repair remap timing_repair clone timing_repair
  hold hold_buffer
  clkbuf clock_tree clkload clock_tree cts clock_tree
}
set bins {0 25 50 100 200 400 1e9}
array set count {}
array set slack_bin {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind synthesis
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[regexp {^TIE} $master]} {
    set kind tie
  } else {
    foreach {prefix group} $kinds {
      if {[string match ${prefix}* $name] && ![string match "_*" $name]} {
        set kind $group
        break
      }
    }
  }
  incr count($kind)
  if {$kind in {timing_repair electrical_repair hold_buffer}} {
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
      if {$slack >= $low && $slack < $high} {
        incr slack_bin($kind,$low)
      }
    }
    if {$slack < 0} {
      incr slack_bin($kind,negative)
    }
  }
}
foreach kind [lsort [array names count]] {
  puts [format "cell_growth %-18s %6d" $kind $count($kind)]
}
foreach kind {timing_repair electrical_repair hold_buffer} {
  set row {}
  foreach low [concat negative [lrange $bins 0 end-1]] {
    lappend row "$low:[expr {[info exists slack_bin($kind,$low)] ? $slack_bin($kind,$low) : 0}]"
  }
  puts "cell_growth setup slack at SS of $kind outputs (ps from): $row"
}
