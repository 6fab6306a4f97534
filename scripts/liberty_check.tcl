# SETTINGS
set side $::env(LIBERTY_SIDE)
set corner $::env(LIBERTY_CORNER)
set table $::env(LIBERTY_TABLE)

proc fail {message} {
  puts "liberty_check: FAIL, $message"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS (setup) nor FF (hold)"
}
set check [dict get {SS max FF min} $corner]

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what not found ($path)"
  }
}

if {$side ni {abstract flat}} {
  fail "side $side is neither abstract nor flat"
}
set inputs {LIBERTY_TOP_NETLIST LIBERTY_TOP_SPEF}
if {$side eq "abstract"} {
  lappend inputs LIBERTY_TILE_LIB
} else {
  lappend inputs LIBERTY_TILE_NETLIST LIBERTY_TILE_SPEF
}
foreach variable $inputs {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  need_file $::env($variable) $variable
}
if {![info exists ::env(LIBERTY_SDC)] || [llength $::env(LIBERTY_SDC)] == 0} {
  fail "LIBERTY_SDC names no constraints"
}
foreach sdc $::env(LIBERTY_SDC) {
  need_file $sdc "constraint file"
}

# LIBERTY
source [file join [file dirname [info script]] cell_libraries.tcl]
set libs [cell_libraries $corner]
if {$side eq "abstract"} {
  lappend libs $::env(LIBERTY_TILE_LIB)
}

suppress_msg 1212
foreach lib $libs {
  need_file $lib "Liberty"
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib ($message)"
  }
}

# NETLISTS
if {[catch {
  if {$side eq "flat"} {
    read_verilog $::env(LIBERTY_TILE_NETLIST)
  }
  read_verilog $::env(LIBERTY_TOP_NETLIST)
  link_design det_node
} message]} {
  fail "cannot link the netlists ($message)"
}

set tiles [lsort [lmap cell [get_cells -filter "ref_name == det_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] det_tile instances, not 16"
}
set tile_library det_tile_[string tolower $corner]
foreach tile $tiles {
  if {![regexp {(?:^|\.)u_tile_\d\d$} $tile]} {
    fail "tile instance $tile is not named u_tile_NN"
  }
  set hierarchical [get_property [get_cells $tile] is_hierarchical]
  if {$side eq "flat" && !$hierarchical} {
    fail "$tile is not linked to the tile netlist"
  }
  if {$side eq "abstract"} {
    if {$hierarchical} {
      fail "$tile is linked to a netlist, not to the tile's Liberty"
    }
    set library [get_name [get_property [get_lib_cells -of_objects [get_cells $tile]] library]]
    if {$library ne $tile_library} {
      fail "$tile is timed by library $library, not $tile_library"
    }
  }
}
puts "liberty_check: $side view of det_node with 16 tiles at $corner"

# PARASITICS
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    fail "cannot read $file ($message)"
  }
}

read_parasitics $::env(LIBERTY_TOP_SPEF)
if {$side eq "flat"} {
  foreach tile $tiles {
    read_parasitics $::env(LIBERTY_TILE_SPEF) -path $tile
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# CONSTRAINTS
# The hand-off constraints give every port budget as a number at the clock
# ports, so that both views time the node's ports alike.
set ::clock_tree_built 1
foreach sdc $::env(LIBERTY_SDC) {
  if {[catch {source $sdc} message]} {
    fail "cannot read $sdc ($message)"
  }
}
set_propagated_clock [all_clocks]

# UNCLOCKED REGISTERS
# Spare flops have their clock pin on a tie, so their pins are counted apart
# by the spare_ prefix of the cell's leaf name. Any other unclocked register
# fails.
proc is_spare_pin {name} {
  set path [split $name /]
  expr {[llength $path] > 1 && [string match spare_* [lindex $path end-1]]}
}

sta::redirect_string_begin
check_setup -verbose -no_clock
set setup_report [sta::redirect_string_end]
set unclocked {}
set counted 0
set listing 0
foreach line [split $setup_report \n] {
  if {[regexp {There (?:is|are) (\d+) unclocked } $line -> counted]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend unclocked $pin
  } else {
    set listing 0
  }
}
if {[llength $unclocked] != $counted} {
  fail "check_setup counts $counted unclocked pins and lists [llength $unclocked]"
}
set function_pins [lmap pin $unclocked {expr {[is_spare_pin $pin] ? [continue] : $pin}}]
if {[llength $function_pins]} {
  fail "[llength $function_pins] unclocked register pins outside the spare cells, first [lindex $function_pins 0]"
}
puts "liberty_check: [expr {[llength $unclocked] - [llength $function_pins]}] unclocked pins of spare flops left out"

# BOUNDARY PINS
# The worst path through each tile pin, which in the abstract ends or starts
# at the pin and in the flat view runs on to a register inside the tile. A
# pin's slack property is not used, because in sta it read better than the
# worst path through the pin (90.9 against 64.5 ps on a tile output at FF).
proc leaf_drivers {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

set out [open $table w]
set pins 0
set timed 0
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile]+1 end]
    if {$port eq "core_clk"} {
      continue
    }
    set direction [get_property $pin direction]

    set nets [get_nets -quiet -of_objects $pin]
    if {$side eq "flat"} {
      set inside [get_nets -quiet $tile/$port]
      if {$inside eq ""} {
        fail "no net $tile/$port inside the flat tile"
      }
      lappend nets $inside
    }
    foreach net $nets {
      foreach driver [leaf_drivers $net] {
        if {[dict exists $unannotated $driver]} {
          fail "no parasitics on the net of $driver, which reaches $tile/$port"
        }
      }
    }

    set worst ""
    foreach end [find_timing_paths -path_delay $check -through $pin -group_path_count 1] {
      set slack [get_property $end slack]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $out [format "%s\t%s\tnone\t-\t-" [get_full_name $pin] $direction]
    } else {
      puts $out [format "%s\t%s\t%.2f\t%s\t%s" [get_full_name $pin] $direction $worst $from $to]
      incr timed
    }
    incr pins
  }
}
close $out

puts "liberty_check: $pins tile pins, $timed with a [dict get {max setup min hold} $check] path, written to $table"
exit 0
