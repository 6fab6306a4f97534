# SETTINGS
set corner $::env(CLOCK_CORNER)

proc fail {message} {
  puts "tile_clock: FAIL, $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what not found ($path)"
  }
}

# LIBERTY AND NETLISTS
source [file join [file dirname [info script]] cell_libraries.tcl]
suppress_msg 1212
foreach lib [cell_libraries $corner] {
  need_file $lib "Liberty"
  read_liberty $lib
}
foreach variable {CLOCK_TILE_NETLIST CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_TILE_SPEF} {
  need_file $::env($variable) $variable
}
read_verilog $::env(CLOCK_TILE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design det_node

set tiles [lsort [lmap cell [get_cells -filter "ref_name == det_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] det_tile instances, not 16"
}
read_spef $::env(CLOCK_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(CLOCK_TILE_SPEF)
}

# CLOCKS
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# The rising core_clk edge at a pin, midway between early and late, as the
# port budgets count it.
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# REGISTERS
# Macros and clock gates are no sinks of the tree and are left out, as in
# the port budgets.
set node_times {}
set tile_times [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $pin]
  set owner ""
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      set owner $tile
      break
    }
  }
  if {$owner eq ""} {
    lappend node_times [arrival $pin]
  } else {
    dict lappend tile_times $owner [arrival $pin]
  }
}
if {![llength $node_times]} {
  fail "no core_clk register of the node itself"
}

# TILE CLOCK PINS
set pins {}
set insertions {}
set means {}
foreach tile $tiles {
  if {![dict exists $tile_times $tile]} {
    fail "no core_clk register inside $tile"
  }
  set pin_time [arrival [get_pins $tile/core_clk]]
  set register_mean [mean [dict get $tile_times $tile]]
  puts [format "tile_clock %s %s: pin %.1f ps, registers %.1f ps (%d), insertion %.1f ps" $corner $tile \
    $pin_time $register_mean [llength [dict get $tile_times $tile]] [expr {$register_mean - $pin_time}]]
  lappend pins $pin_time
  lappend means $register_mean
  lappend insertions [expr {$register_mean - $pin_time}]
}
set range {{values} {format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}}
puts [format "tile_clock %s: tile clock pins %s ps, insertion to the tile registers %s ps, tile register means %s ps" \
  $corner [apply $range $pins] [apply $range $insertions] [apply $range $means]]
puts [format "tile_clock %s: node registers %.1f ps (%d registers)" $corner [mean $node_times] [llength $node_times]]
