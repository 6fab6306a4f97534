# LIMITS
set limit 24
set register_pattern {^(DFF|SDF)}

# TILE GROUPS
# The tile's broadcast and pass-control registers are the ones that the bc_*
# ports reach through logic alone.
set port_pattern {bc_*}

# TOP GROUPS
# The top's registers are found by instance name. The buffer bookkeeping of
# the sequencer holds no pass or SRAM command and is left out.
set node_groups {
  broadcast {u_broadcast.*}
  collector {u_collector.*}
  sequencer {u_sequencer.*}
}
set node_excluded {u_sequencer.u_buffers.*}

# DESIGN
if {![info exists ::env(FANOUT_DEF)] || ![file exists $::env(FANOUT_DEF)]} {
  puts "fanout_check: FAIL, no placed DEF (FANOUT_DEF)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(TILE_LEF)]} {
  if {![file exists $::env(TILE_LEF)]} {
    puts "fanout_check: FAIL, TILE_LEF names no file"
    exit 1
  }
  read_lef $::env(TILE_LEF)
}
if {[catch {read_def $::env(FANOUT_DEF)} message]} {
  puts "fanout_check: FAIL, the DEF cannot be read ($message)"
  exit 1
}
set block [ord::get_db_block]
set design [$block getName]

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

# REGISTERS
# Each register is entered with the name of its group.
set registers {}

if {$design eq "det_tile"} {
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
        dict set registers [$inst getName] [list $inst broadcast]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  set group_names {broadcast}
} elseif {$design eq "det_node"} {
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $node_excluded {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    foreach {group pattern} $node_groups {
      if {[string match $pattern $name]} {
        dict set registers $name [list $inst $group]
        break
      }
    }
  }
  set group_names [dict keys $node_groups]
} else {
  puts "fanout_check: FAIL, no register groups for the design $design"
  exit 1
}

# A group that matches nothing means renamed instances, not a clean design.
set empty {}
foreach group $group_names {
  set count 0
  foreach {name entry} $registers {
    if {[lindex $entry 1] eq $group} {
      incr count
    }
  }
  dict set group_size $group $count
  if {!$count} {
    lappend empty $group
  }
}
if {[llength $empty]} {
  puts "fanout_check: FAIL, no register found for [join $empty {, }]"
  exit 1
}

# SINKS
# A register's sinks are the cell inputs and ports that its output reaches
# through buffers and inverters, so that a buffer tree cannot hide a
# register that needs copies.
set worst_direct 0
set over {}
set all {}
foreach {name entry} $registers {
  lassign $entry inst group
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
  lappend all [list $sinks $name $group]
  if {$sinks > $limit} {
    lappend over [list $sinks $name $group]
  }
}

# REPORT
puts "fanout_check: $design, [dict size $registers] registers (limit $limit sinks)"
puts "fanout_check: largest direct fanout $worst_direct"
set all [lsort -integer -decreasing -index 0 $all]
foreach group $group_names {
  set members [lsearch -all -inline -exact -index 2 $all $group]
  set count [llength [lsearch -all -exact -index 2 $over $group]]
  lassign [lindex $members 0] sinks name
  puts "fanout_check: $group, [dict get $group_size $group] registers, $count over the limit, most sinks $sinks on $name"
}
if {[llength $over]} {
  foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
    puts "  [lindex $entry 0] sinks: [lindex $entry 1]"
  }
  if {[llength $over] > 20} {
    puts "  and [expr {[llength $over] - 20}] more"
  }
  puts "fanout_check: FAIL, [llength $over] registers drive more than $limit sinks"
  exit 1
}
puts "fanout_check: PASS"
