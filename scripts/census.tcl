# SETTINGS
set corner $::env(CENSUS_CORNER)

proc fail {message} {
  puts "census: FAIL, $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what not found ($path)"
  }
}

# LIBERTY, DATABASE, PARASITICS, CONSTRAINTS
source [file join [file dirname [info script]] cell_libraries.tcl]
suppress_msg 1212
foreach lib [concat [cell_libraries $corner] $::env(CENSUS_BLOCK_LIBS)] {
  need_file $lib "Liberty"
  read_liberty $lib
}
foreach variable {CENSUS_ODB CENSUS_SPEF CENSUS_SDC} {
  need_file $::env($variable) $variable
}
read_db $::env(CENSUS_ODB)
read_spef $::env(CENSUS_SPEF)

# The final SDC names the slow library in its set_driving_cell lines, so a
# copy without the library name is read, which finds the cell at any corner.
set sdc_in [open $::env(CENSUS_SDC)]
set sdc_text [regsub -all -- {-library \S+ } [read $sdc_in] {}]
close $sdc_in
set sdc_copy [file rootname $::env(CENSUS_OUT)].sdc
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# The slack of a pin is the worst of every path through it, at this corner.
proc pin_slacks {name mterm} {
  set pin [get_pins -quiet $name/$mterm]
  if {$pin eq ""} {
    fail "no timing pin $name/$mterm"
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    lappend slacks [expr {[string is double -strict $slack] ? $slack : "none"}]
  }
  return $slacks
}

# CELLS AND PINS
# Fill, tap and decap cells carry no signal and are left out. Slacks are
# taken on the outputs of cells with plain names, which are the cells that
# the layout added.
set out [open $::env(CENSUS_OUT) w]
set block [ord::get_db_block]
set cells 0
set die [$block getDieArea]
puts $out [join [list database $::env(CENSUS_ODB)] \t]
puts $out [join [list die [expr {[$die xMin] / 1e3}] [expr {[$die xMax] / 1e3}]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2e3}]
  puts $out [join [list cell [string map {\\ {}} $name] $master_name $area $kind $x] \t]
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    set row [list pin [string map {\\ {}} $name] $mterm [$iterm getIoType] [string map {\\ {}} [$net getName]]]
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^[A-Za-z0-9_]+$} $name] && ![$master isBlock]} {
      lappend row {*}[pin_slacks $name $mterm]
    }
    puts $out [join $row \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [string map {\\ {}} [$net getName]]] \t]
}
close $out
if {$cells == 0} {
  fail "no cell in $::env(CENSUS_ODB)"
}
puts "census: $cells cells of [$block getName] at $corner written to $::env(CENSUS_OUT)"
