# SETTINGS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set check [dict get {SS max FF min} $corner]
set check_name [dict get {max setup min hold} $check]
set path_count 3

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what not found ($path)"
  }
}

foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  need_file $::env($variable) $variable
}
if {![info exists ::env(FLAT_SDC)] || [llength $::env(FLAT_SDC)] == 0} {
  fail "FLAT_SDC names no constraints"
}
foreach sdc $::env(FLAT_SDC) {
  need_file $sdc "constraint file"
}

# LIBERTY
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
# which leaves every gated register untimed in the shift mode. The SEQ
# libraries are therefore read from copies in which the clock arc of each
# clock gate that is open in that state carries no condition.
proc open_clock_gates {source target} {
  set in [open $source]
  set out [open $target w]
  set cell ""
  set pin ""
  set groups {}
  set gates 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] && [string match ICG* $cell]} {
      incr gates
    }
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    if {[string match ICG* $cell] && $pin eq "GCLK" && [lindex $groups end] eq "timing"
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      incr dropped
      continue
    }
    puts $out $line
    set opens [regexp -all {\{} $line]
    if {$opens} {
      regexp {^\s*(\w+)} $line -> group
      for {set i 0} {$i < $opens} {incr i} {
        lappend groups $group
      }
    }
    for {set i [regexp -all {\}} $line]} {$i > 0} {incr i -1} {
      set groups [lrange $groups 0 end-1]
    }
  }
  close $in
  close $out
  expr {$gates > 0 && $dropped == $gates}
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work
set libs {}
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  need_file $lib_dir/$seq "Liberty"
  if {![open_clock_gates $lib_dir/$seq $work/$seq]} {
    fail "clock gate arcs of $seq not as expected"
  }
  lappend libs $work/$seq
}
lappend libs $lib_dir/fakeram7_64x256.lib

suppress_msg 1212
foreach lib $libs {
  need_file $lib "Liberty"
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib ($message)"
  }
}

# NETLISTS
# The tile's own netlist is read first, so that every det_tile instance of
# the top links to it rather than to a black box.
if {[catch {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design det_node
} message]} {
  fail "cannot link the netlists ($message)"
}

set tiles [lsort [lmap cell [get_cells -filter "ref_name == det_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] det_tile instances, not 16"
}
set numbers {}
foreach tile $tiles {
  if {![regexp {(?:^|\.)u_tile_(\d\d)$} $tile -> number]} {
    fail "tile instance $tile is not named u_tile_NN"
  }
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is not linked to the tile netlist"
  }
  lappend numbers $number
}
if {[lsort -integer [lmap number $numbers {scan $number %d}]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  fail "tile instances are not u_tile_00 to u_tile_15"
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "flat_timing: linked det_node with 16 tiles, $leaf_cells leaf cells"

# SPARE CELLS
# The spare stage names every cell it adds spare_, in the top and in each
# tile, so the leaf name tells them apart. Their flops are left unclocked.
proc is_spare_pin {name} {
  set path [split $name /]
  expr {[llength $path] > 1 && [string match spare_* [lindex $path end-1]]}
}

set spare_cells [llength [get_cells -quiet -hierarchical -filter "is_hierarchical == 0" spare_*]]
set spare_flops 0
foreach cell [all_registers -cells] {
  if {[string match spare_* [get_name $cell]]} {
    incr spare_flops
  }
}
set spare_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[is_spare_pin [get_full_name $pin]]} {
    lappend spare_clock_pins $pin
  }
}
puts "flat_timing: $spare_flops spare flops, $spare_cells spare cells in all"

# PARASITICS
# Output of a command, which must not fail, and with strict set must not warn.
proc quiet_run {command what {strict 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$what ($message)"
  }
  if {$strict && [regexp -line {^(Warning|Error).*$} $text line]} {
    fail "$what: $line"
  }
  return $text
}

proc read_parasitics {file args} {
  quiet_run [list read_spef {*}$args $file] "cannot read $file"
}

read_parasitics $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_parasitics $::env(FLAT_TILE_SPEF) -path $tile
}

# A driver whose net has no load (an unused full-adder carry, an unread
# input port) has nothing to annotate. Every other driver must have its
# parasitics.
proc is_loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

set annotation [quiet_run {report_parasitic_annotation -report_unannotated} "no annotation report"]
set unannotated 0
set unloaded 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set listing [expr {$count > 0}]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  if {![is_loaded $name]} {
    incr unloaded
    continue
  }
  incr unannotated
  if {$unannotated <= 10} {
    puts "flat_timing: unannotated driver $name"
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
if {$unannotated} {
  fail "$unannotated drivers without parasitics"
}
puts "flat_timing: parasitics on every loaded net ($unloaded drivers without load)"

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure only once the tree is marked as built. In this flat
# view the mean takes in the tiles' registers too.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {[catch {source $sdc} message]} {
    fail "cannot read $sdc ($message)"
  }
}
set_propagated_clock [all_clocks]

# CHECKS
# A change that puts a spare flop to use must also chain it, so a spare flop
# on a clock fails here.
foreach pin $spare_clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    fail "spare flop [file dirname [get_full_name $pin]] is clocked by [lsort -unique [lmap clock $clocks {get_name $clock}]]"
  }
}

# A register or endpoint left out of timing fails, as a wrong library view or
# a lost clock would otherwise pass unseen. The pins of spare cells are
# counted apart.
set setup_report [quiet_run {check_setup -verbose -no_clock -unconstrained_endpoints} "timing setup check failed" 0]
set listed {unclocked {} unconstrained {}}
set counts {unclocked 0 unconstrained 0}
set what ""
foreach line [split $setup_report \n] {
  if {[regexp {There (?:is|are) (\d+) (unclocked|unconstrained) } $line -> count what]} {
    dict set counts $what $count
  } elseif {$what ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    dict lappend listed $what $pin
  } else {
    set what ""
  }
}
set spare_pins 0
foreach what {unclocked unconstrained} {
  set pins [dict get $listed $what]
  if {[llength $pins] != [dict get $counts $what]} {
    fail "check_setup counts [dict get $counts $what] $what pins and lists [llength $pins]"
  }
  set function_pins [lmap pin $pins {expr {[is_spare_pin $pin] ? [continue] : $pin}}]
  incr spare_pins [expr {[llength $pins] - [llength $function_pins]}]
  if {[llength $function_pins]} {
    set noun [dict get {unclocked "register clock pins" unconstrained "endpoints"} $what]
    fail "[llength $function_pins] $what $noun outside the spare cells, first [lindex $function_pins 0]"
  }
}
puts "flat_timing: $spare_pins unclocked or unconstrained pins of spare cells left out"

report_checks -path_delay $check -group_path_count $path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay $check -group_path_count 10 -format end -digits 1
foreach end [lrange [find_timing_paths -path_delay $check -group_path_count $path_count -sort_by_slack] 0 $path_count-1] {
  puts [format "flat_timing: path %.1f ps from %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
if {![string is double -strict $slack] || abs($slack) > 1e20} {
  fail "no constrained $check_name path"
}
puts [format "flat_timing %s %s %s %.1f" $mode $corner $check_name $slack]
if {$slack < 0} {
  fail [format "%s slack %.1f ps in %s at %s" $check_name $slack $mode $corner]
}
puts "flat_timing: PASS"
exit 0
