# LIMITS
set limit 24
set port_pattern {bc_*}
set register_pattern {^(DFF|SDF)}

if {![info exists ::env(FANOUT_DEF)] || ![file exists $::env(FANOUT_DEF)]} {
  puts "fanout_check: FAIL, no placed DEF (FANOUT_DEF)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_def $::env(FANOUT_DEF)
set block [ord::get_db_block]

proc is_register {inst} {
  regexp $::register_pattern [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# REGISTERS BEHIND THE PORTS
# These are the registers of the broadcast and pass-control paths: the
# bc_* ports reach them through logic alone.
set registers {}
set seen {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] $inst
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend pending {*}[output_nets $inst]
    }
  }
}
if {![dict size $registers]} {
  puts "fanout_check: FAIL, no register is reached from the $port_pattern ports"
  exit 1
}

# SINKS
# A register's sinks are the cell inputs and ports that its output reaches
# through buffers and inverters, so that a buffer tree cannot hide a
# register that needs copies.
set worst 0
set worst_name ""
set worst_direct 0
set over {}
foreach {name inst} $registers {
  set direct 0
  set sinks 0
  set nets [output_nets $inst]
  set first 1
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$first} {
        incr direct
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend nets {*}[output_nets $load]
      } else {
        incr sinks
      }
    }
    if {$first} {
      incr direct [llength [$net getBTerms]]
    }
    incr sinks [llength [$net getBTerms]]
    set first 0
  }
  set worst_direct [expr {max($worst_direct, $direct)}]
  if {$sinks > $limit} {
    lappend over [list $sinks $name]
  }
  if {$sinks > $worst} {
    set worst $sinks
    set worst_name $name
  }
}

puts "fanout_check: [dict size $registers] registers behind the $port_pattern ports"
puts "fanout_check: largest direct fanout $worst_direct"
puts "fanout_check: most sinks $worst, on $worst_name (limit $limit)"
if {[llength $over]} {
  foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 9] {
    puts "  [lindex $entry 0] sinks: [lindex $entry 1]"
  }
  puts "fanout_check: FAIL, [llength $over] registers drive more than $limit sinks"
  exit 1
}
puts "fanout_check: PASS"
