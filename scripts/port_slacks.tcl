# SETTINGS
# PORT_VIEW is layout (the level's netlist, the node's with the tile's
# Liberty), flat (the node's and the tiles' netlists) or liberty (the
# level's own Liberty model).
set design $::env(PORT_DESIGN)
set view $::env(PORT_VIEW)
set corner $::env(PORT_CORNER)
set table $::env(PORT_TABLE)

proc fail {message} {
  puts "port_slacks: FAIL, $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what not found ($path)"
  }
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

if {$design ni {det_node det_tile}} {
  fail "design $design is neither det_node nor det_tile"
}
if {$view ni {layout flat liberty} || ($design eq "det_tile" && $view eq "flat")} {
  fail "$design has no $view view"
}
if {$corner ni {SS TT FF}} {
  fail "corner $corner is none of SS, TT and FF"
}
set sdc_files [need_env PORT_SDC]
foreach sdc $sdc_files {
  need_file $sdc "constraint file"
}

# LIBERTY
# The cells' views serve every view, since the constraints name a driving
# cell and the SRAM's derates.
source [file join [file dirname [info script]] cell_libraries.tcl]
set libs [cell_libraries $corner]
if {$design eq "det_node" && $view eq "layout"} {
  lappend libs [need_env PORT_TILE_LIB]
}
if {$view eq "liberty"} {
  lappend libs [need_env PORT_MODEL_LIB]
}
suppress_msg 1212
foreach lib $libs {
  need_file $lib "Liberty"
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib ($message)"
  }
}

# NETLISTS
# The Liberty model is linked under a shell module with the level's ports,
# taken from its netlist, so that the same constraints apply.
set netlist [need_env PORT_NETLIST]
need_file $netlist "netlist of $design"
if {$view eq "liberty"} {
  set source [open $netlist]
  set header [read $source 100000]
  close $source
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?\w+\s*;} $header]
  if {![llength $declarations]} {
    fail "no port declarations in $netlist"
  }
  set connections {}
  foreach declaration $declarations {
    regexp {(\w+)\s*;} $declaration -> name
    lappend connections ".$name\($name\)"
  }
  set shell_file [file rootname $table].shell.v
  set shell [open $shell_file w]
  puts $shell "module ${design}_shell ([join [lmap connection $connections {string range [lindex [split $connection (] 0] 1 end}] {, }]);"
  foreach declaration $declarations {
    puts $shell "  [string trim $declaration]"
  }
  puts $shell "  $design u_model ([join $connections {, }]);"
  puts $shell "endmodule"
  close $shell
  set top ${design}_shell
  set netlists [list $shell_file]
} elseif {$view eq "flat"} {
  set top $design
  set netlists [list [need_env PORT_TILE_NETLIST] $netlist]
} else {
  set top $design
  set netlists [list $netlist]
}
if {[catch {
  foreach file $netlists {
    need_file $file "netlist"
    read_verilog $file
  }
  link_design $top
} message]} {
  fail "cannot link $top ($message)"
}

set tiles [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == det_tile" *] {get_full_name $cell}]]
if {$design eq "det_node" && $view ne "liberty" && [llength $tiles] != 16} {
  fail "[llength $tiles] det_tile instances, not 16"
}
if {$view eq "flat"} {
  foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} {
      fail "$tile is not linked to the tile netlist"
    }
  }
}
if {$design eq "det_node" && $view eq "layout"} {
  foreach tile $tiles {
    if {[get_property [get_cells $tile] is_hierarchical]} {
      fail "$tile is linked to a netlist, not to the tile's Liberty"
    }
  }
}

# PARASITICS
# The shell has no wires of its own.
proc read_parasitics {file args} {
  need_file $file "parasitics"
  if {[catch {read_spef {*}$args $file} message]} {
    fail "cannot read $file ($message)"
  }
}

if {$view ne "liberty"} {
  read_parasitics [need_env PORT_SPEF]
}
if {$view eq "flat"} {
  foreach tile $tiles {
    read_parasitics [need_env PORT_TILE_SPEF] -path $tile
  }
}

# CONSTRAINTS
# The project's constraints measure the clock tree of the layout as sign-off
# does. The sign-off run's record of them is written in ns
# (PORT_SDC_TIME_UNIT).
set ::clock_tree_built 1
if {[info exists ::env(PORT_SDC_TIME_UNIT)] && $::env(PORT_SDC_TIME_UNIT) ne ""} {
  set_cmd_units -time $::env(PORT_SDC_TIME_UNIT)
}
foreach sdc $sdc_files {
  if {[catch {source $sdc} message]} {
    fail "cannot read $sdc ($message)"
  }
}
set_cmd_units -time ps
if {![llength [all_clocks]]} {
  fail "the constraints define no clock"
}
set_propagated_clock [all_clocks]

# A budget that counts from a register inside the level gives its paths
# credit for the clock buffers that they share with that register. A budget
# at the clock port has no such credit, so the comparison of the two turns
# the credit off.
if {[info exists ::env(PORT_CRPR)] && !$::env(PORT_CRPR)} {
  set ::sta_crpr_enabled 0
}

# PORTS
# The worst setup and the worst hold path from each input and to each
# output. A port's slack property is not used, because it read better than
# the worst path through a tile pin in an earlier check.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set out [open $table w]
set timed 0
set ports 0
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    set path ""
    foreach end [find_timing_paths -path_delay $delay $side [get_ports $port] -group_path_count 1] {
      set slack [get_property $end slack]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      }
    }
    if {$worst eq ""} {
      puts $out [format "%s\t%s\t%s\tnone\t-" $port $direction $check]
    } else {
      puts $out [format "%s\t%s\t%s\t%.3f\t%s" $port $direction $check $worst $path]
      incr timed
    }
  }
  incr ports
}
close $out

if {!$ports || !$timed} {
  fail "$ports ports besides the clocks, $timed of them with a path"
}
puts "port_slacks: $view view at $corner, $ports ports, $timed port checks with a path, written to $table"
exit 0
