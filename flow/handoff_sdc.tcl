# LIBRARIES
# One corner a session, since the budgets follow that corner's clock tree.
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set mode $::env(VIEW_MODE)

proc fail {message} {
  puts "handoff_sdc: FAIL, $message"
  exit 1
}

read_db $::env(VIEW_DB)
if {[[ord::get_db_block] getName] ne $design} {
  fail "the database holds [[ord::get_db_block] getName], not $design"
}
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS AS SIGN-OFF READ THEM
# The sign-off run writes each mode's constraints as it applied them, with
# the register that each budget counts from. A session of its own may pick
# another register among those nearest the mean clock arrival, whose early
# and late arrivals split a little differently, so the budgets start from
# that record. It is written in ns.
if {![file readable $::env(VIEW_SDC)]} {
  fail "no constraints of the sign-off run ($::env(VIEW_SDC))"
}
set_cmd_units -time ns
read_sdc $::env(VIEW_SDC)
set_cmd_units -time ps
if {![llength [all_clocks]]} {
  fail "$::env(VIEW_SDC) defines no clock"
}

set raw_file [file rootname $::env(VIEW_OUT)].raw
write_sdc -no_timestamp -digits 4 $raw_file

# REFERENCE ARRIVALS
# {pin {early late}} of the rising clock edge at each reference register.
proc reference_arrival {pin_name clock} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    fail "reference pin $pin_name not found"
  }
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock arrival at $pin_name"
  }
  return [list $early $late]
}

# write_sdc continues long commands on the next line, so lines are joined
# first.
set raw [open $raw_file]
set lines {}
set pending ""
foreach line [split [read $raw] \n] {
  if {[string index $line end] eq "\\"} {
    append pending "[string trimright [string range $line 0 end-1]] "
    continue
  }
  lappend lines "$pending[string trimleft $line]"
  set pending ""
}
close $raw

# RESOLVED BUDGETS
# An input's arrival counts from the reference register's clock, late for
# -max and early for -min. An output is required by the reference clock,
# early for -max (setup) and late for -min (hold). With the clock ideal at
# the port, the same times take the arrival added to an input's delay and
# taken off an output's.
set arrivals [dict create]
set shifts [dict create]
set resolved {}
set resolved_count 0
set pattern {^(set_(input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {[regexp $pattern $line -> command direction value options clock pin port]} {
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [reference_arrival $pin $clock]
    }
    lassign [dict get $arrivals $pin] early late
    set is_max [regexp -- {-max\M} $options]
    set is_min [regexp -- {-min\M} $options]
    if {$is_max == $is_min} {
      fail "cannot tell -min from -max in '$line'"
    }
    if {$direction eq "input"} {
      set shift [expr {$is_max ? $late : $early}]
    } else {
      set shift [expr {-($is_max ? $early : $late)}]
    }
    if {$is_max} {
      dict set shifts $port $shift
    }
    set line [format "%s %.4f %s \[get_ports {%s}\]" $command [expr {$value + $shift}] $options $port]
    incr resolved_count
  }
  lappend resolved $line
}

# BOUNDS TO AND FROM PORTS
# A bound with -ignore_clock_latency that ends at an output takes the
# output's delay off, and one that starts at an input adds the input's, both
# without the reference register's latency. Each such bound moves by that
# port's shift, so that it stays as long as in the project's constraints.
set out_file $::env(VIEW_OUT).part
set out [open $out_file w]
puts $out "# $design, $mode mode, $corner_tag corner"
puts $out "# Port budgets are resolved against the clock ports of the routed layout."
puts $out "# Times are in ps and loads in fF, the units of the cell libraries."
set bounds 0
foreach line $resolved {
  if {[regexp {^set_(max|min)_delay } $line]} {
    set moved 0
    foreach side {from to} {
      set port_pattern [string map [list SIDE $side] {-SIDE \[get_ports \{([^\}]+)\}\]}]
      if {[regexp -- $port_pattern $line -> port] && [dict exists $shifts $port]} {
        if {![string match *-ignore_clock_latency* $line]} {
          fail "a bound without -ignore_clock_latency meets the budget of $port: $line"
        }
        if {![regexp {^(.*) ([-0-9.]+)$} $line -> head value]} {
          fail "cannot read the bound of '$line'"
        }
        set line [format "%s %.4f" $head [expr {$value + [dict get $shifts $port]}]]
        set moved 1
      }
    }
    if {!$moved} {
      foreach port [dict keys $shifts] {
        if {[string first "{$port}" $line] >= 0} {
          fail "a bound names $port among other objects: $line"
        }
      }
    }
    incr bounds $moved
  }
  if {[string match *-reference_pin* $line] || [regexp {^\s*source\s} $line]} {
    fail "line left unresolved: $line"
  }
  puts $out $line
}
close $out
file rename -force $out_file $::env(VIEW_OUT)
file delete $raw_file

dict for {pin times} $arrivals {
  puts [format "handoff_sdc: %s %s reference %s early %.1f late %.1f ps" $mode $corner_tag $pin {*}$times]
}
puts "handoff_sdc: $mode $corner_tag, $resolved_count port delays and $bounds bounds resolved, written to $::env(VIEW_OUT)"
