# Shift hops of the tile: the flop or port that feeds each SI pin, the cells
# between them, both clock leaves and their parents, and the worst hold path
# to the pin at FF.

# SETTINGS
source [file join [file dirname [info script]] cell_libraries.tcl]
suppress_msg 1212
foreach lib [cell_libraries FF] {
  read_liberty $lib
}
read_db $::env(HOPS_ODB)
read_spef $::env(HOPS_SPEF)

# The final SDC names the slow library in its set_driving_cell lines.
set sdc_in [open $::env(HOPS_SDC)]
set sdc_text [regsub -all -- {-library \S+ } [read $sdc_in] {}]
close $sdc_in
set sdc_copy $::env(HOPS_OUT).sdc
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

proc clock_parent {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [[[$driver findITerm A] getNet] getName]
      }
      return [$driver getName]
    }
  }
  return port
}

# HOPS
set block [ord::get_db_block]
set out [open $::env(HOPS_OUT) w]
set report $::env(HOPS_OUT).rpt
file delete $report
set hops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set cells {}
  set source none
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        set source port:[$bterm getName]
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      set source [$cell getName]
      break
    }
    lappend cells [$cell getName]:$master
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  set capture_leaf [[$inst findITerm CLK] getNet]
  set launch_leaf -
  set launch_parent -
  if {![string match port:* $source] && $source ne "none"} {
    set leaf [[[$block findInst $source] findITerm CLK] getNet]
    set launch_leaf [$leaf getName]
    set launch_parent [clock_parent $leaf]
  }
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] $source [$capture_leaf getName] [clock_parent $capture_leaf] \
    $launch_leaf $launch_parent [expr {$x / 1e3}] [expr {$y / 1e3}] [join $cells ,]] \t]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == SI"]
  report_checks -path_delay min -through $pin -to $pin -format full_clock_expanded -digits 2 >> $report
  incr hops
}
close $out
puts "scan_hops: $hops hops written to $::env(HOPS_OUT)"
